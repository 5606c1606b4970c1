source flow/settings.tcl

set database $build_dir/3_place.odb
if {[info exists ::env(FAULT_DB)]} {
  set database $::env(FAULT_DB)
}
read_db $database
set block [ord::get_db_block]

# the revision 2 database keeps its start cells do-not-touch, which forbids
# the edits of the fault
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# scan data pins of a chain in order, through buffers, delay cells and
# lockup latches
proc chain_pins {chain} {
  set net [[[$::block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set pins {}
  while {$net ne "NULL"} {
    set todo [list $net]
    set seen [list $net]
    set found ""
    while {[llength $todo] && $found eq ""} {
      set todo [lassign $todo current]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
          set found $iterm
          break
        }
        set next NULL
        if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && $pin eq "A"} {
          set next [[$inst findITerm X] getNet]
        } elseif {$master eq $::scan_lockup && $pin eq "D"} {
          set next [[$inst findITerm Q] getNet]
        }
        if {$next ne "NULL" && $next ni $seen} {
          lappend seen $next
          lappend todo $next
        }
      }
    }
    if {$found eq "" || $found in $pins} {
      break
    }
    lappend pins $found
    set net [[[$found getInst] findITerm Q] getNet]
  }
  return $pins
}

# 60 flops from the middle of chain 2 cut out and spliced into the middle of
# chain 5, so that both chains still run from scan_in to scan_out
set moved 60
set source [chain_pins 2]
set target [chain_pins 5]
set first [expr {[llength $source] / 2 - $moved / 2}]
set last [expr {$first + $moved - 1}]
set segment_in [lindex $source $first]
set segment_out [[[lindex $source $last] getInst] findITerm Q]
set after [lindex $source [expr {$last + 1}]]
set source_net [$segment_in getNet]
$after disconnect
$after connect $source_net

set splice [lindex $target [expr {[llength $target] / 2}]]
set target_net [$splice getNet]
$segment_in disconnect
$segment_in connect $target_net
$splice disconnect
$splice connect [$segment_out getNet]
puts "chain 2 gives [[$segment_in getInst] getName] and the next [expr {$moved - 1}] flops to chain 5 ahead of [[$splice getInst] getName]"
puts "lengths now [llength [chain_pins 2]] and [llength [chain_pins 5]]"

file mkdir $build_dir/tests
write_db $build_dir/tests/chain_faults.odb
