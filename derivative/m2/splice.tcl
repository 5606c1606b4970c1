source flow/settings.tcl
source [file dirname [info script]]/nets.tcl
set_thread_count 6

load_views
read_db $build_dir/5_1_connect.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set nets [changed_nets $block $build_dir/changed_nets.txt]
set released {}
if {[file exists $build_dir/released_nets.txt] && [string trim [exec cat $build_dir/released_nets.txt]] ne ""} {
  set released [changed_nets $block $build_dir/released_nets.txt]
}
set nets [dict merge $nets $released]

# the routed nets of the routing session, from its DEF
set file [open $build_dir/5_2_held_routed.def]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < 0} {
  error "$build_dir/5_2_held_routed.def has no NETS section"
}
set routed {}
foreach entry [lrange [split [regsub -all -line {^\s*- } [string range $text $start $end] \x01] \x01] 1 end] {
  regexp {^(\S+)} $entry -> name
  set routing [string first "+ ROUTED" $entry]
  dict set routed $name [expr {$routing < 0 ? "" : [string range $entry [expr {$routing + 8}] end]}]
}

# each net loses its wires here and takes those of the routing session,
# encoded as the DEF reader encodes a net's routing
proc encode {net routing} {
  global block tech
  set encoder [odb::dbWireEncoder]
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  set tokens [string map {( " ( " ) " ) " ; " "} $routing]
  set layer ""
  set points 0
  set x 0
  set y 0
  set count [llength $tokens]
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$token eq "NEW"} {
      set layer ""
      set points 0
    } elseif {$layer eq ""} {
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} {
        error "[$net getName]: no layer $token"
      }
      $encoder newPath $layer ROUTED
    } elseif {$token eq "("} {
      set close [lsearch -start $i $tokens )]
      set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
      set i $close
      set last_x $x
      set last_y $y
      if {[lindex $values 0] ne "*"} {
        set x [lindex $values 0]
      }
      if {[lindex $values 1] ne "*"} {
        set y [lindex $values 1]
      }
      if {[incr points] > 1} {
        set ::length [expr {$::length + abs($x - $last_x) + abs($y - $last_y)}]
      }
      if {[llength $values] == 3} {
        $encoder addPoint $x $y [lindex $values 2] 0
      } else {
        $encoder addPoint $x $y
      }
    } elseif {$token eq "RECT"} {
      $encoder addRect {*}[lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
      set i [expr {$i + 6}]
    } else {
      set via [$tech findVia $token]
      if {$via eq "NULL"} {
        error "[$net getName]: $token is no via of the technology"
      }
      $encoder addTechVia $via
      incr ::vias
      set points 1
    }
  }
  $encoder end
}

set ::length 0
set ::vias 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {![dict exists $routed $name]} {
    error "net $name is not in the routing session's DEF"
  }
  if {[dict get $routed $name] ne ""} {
    encode $net [dict get $routed $name]
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "net $name has pins to join and no routing"
  }
}
puts [format "nets spliced: %d (%d released), wire length %.1f um, vias %d" \
  [dict size $nets] [dict size $released] [expr {$::length / double([$block getDbUnitsPerMicron])}] $::vias]

# antennas on the new wires
check_antennas -report_file $report_dir/5_2_route_antenna.rpt

write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def
