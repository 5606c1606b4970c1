set_thread_count 2

set start_db $::env(START_DB)
set patch_file $::env(PATCH)
set out_dir $::env(OUT_DIR)

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# patch.tsv names nets and instances as the netlist does; the database
# escapes the brackets inside a name
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  foreach candidate [list [db_name $name] $name] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name"
}

proc find_net {name} {
  foreach candidate [list [db_name $name] $name] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc pin_set {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc checked_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# a dont_touch instance or net takes no new connection, so the mark is
# lifted for the edit and put back after it
proc with_touch {objects body} {
  set marked {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  uplevel 1 $body
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# the database before the patch
set inst_count [llength [$block getInsts]]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

set operations {}
set file [open $patch_file]
gets $file
while {[gets $file line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend operations [split $line "\t"]
  }
}
close $file

# nets whose pins the patch changes, by their database objects
set touched {}
proc touch {net} {
  if {$net eq "NULL"} {
    return
  }
  if {![dict exists $::touched $net]} {
    dict set ::touched $net [pin_set $net]
  }
}

set used 0
foreach operation $operations {
  lassign $operation op inst_name pin net_name master cluster x y
  set inst [find_inst $inst_name]
  switch $op {
    use {
      set location [$inst getLocation]
      if {[[$inst getMaster] getName] ne $master
          || abs([lindex $location 0] - round($x * $dbu)) > 0 || abs([lindex $location 1] - round($y * $dbu)) > 0} {
        error "use: $inst_name is [[$inst getMaster] getName] at [lmap v $location {expr {double($v) / $dbu}}], not $master at $x $y"
      }
      incr used
    }
    rename_net {
      set net [[checked_iterm $inst $pin] getNet]
      if {$net eq "NULL"} {
        error "rename_net: $inst_name $pin is open"
      }
      if {[find_net $net_name] ne "NULL"} {
        error "rename_net: $net_name exists"
      }
      touch $net
      if {![$net rename [db_name $net_name]]} {
        error "rename_net: cannot name [$net getName] $net_name"
      }
    }
    disconnect {
      set iterm [checked_iterm $inst $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || ([$net getName] ne [db_name $net_name] && [$net getName] ne $net_name)} {
        error "disconnect: $inst_name $pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $net_name"
      }
      if {[$net getSigType] eq "CLOCK"} {
        error "disconnect: $net_name is a clock net"
      }
      touch $net
      with_touch [list $inst $net] {
        $iterm disconnect
      }
    }
    connect {
      set iterm [checked_iterm $inst $pin]
      if {[$iterm getNet] ne "NULL"} {
        error "connect: $inst_name $pin is on [[$iterm getNet] getName]"
      }
      set net [find_net $net_name]
      if {$net eq "NULL"} {
        if {![string match eco_m2_* $net_name]} {
          error "connect: no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
      }
      if {[$net getSigType] eq "CLOCK"} {
        error "connect: $net_name is a clock net"
      }
      touch $net
      with_touch [list $inst $net] {
        $iterm connect $net
      }
    }
    default {
      error "unknown operation $op"
    }
  }
}

# no cell added, removed, moved or resized
if {[llength [$block getInsts]] != $inst_count} {
  error "the patch changed the cell count from $inst_count to [llength [$block getInsts]]"
}
foreach inst [$block getInsts] {
  set place [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  if {$place ne [dict get $places [$inst getName]]} {
    error "[$inst getName] changed: [dict get $places [$inst getName]] to $place"
  }
}

# nets whose pin set changed
set changed {}
dict for {net pins} $touched {
  if {[pin_set $net] ne $pins} {
    lappend changed [$net getName]
  }
}
set changed [lsort $changed]
set file [open $out_dir/changed_nets.txt w]
puts $file [join $changed \n]
close $file
puts "patch: $used spare cells used, [llength $operations] operations, [llength $changed] nets changed"

write_db $out_dir/5_1_connect.odb
write_verilog $out_dir/5_1_connect.v
