source flow/settings.tcl
set_thread_count $threads

# the chains are stitched in a session of their own: in the session of a
# timing-driven global placement, repair_design left the new scan enable
# net of 5,500 loads unbuffered.
load_views
read_db $build_dir/3_1_place_global.odb
read_constraints
layer_rc
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# scan chains are stitched once the flops have places: each chain runs over
# flops of one clock net where it can, in rows that turn at each end, and
# a lockup latch closes every step from a rising-edge flop to another clock
# net. A falling-edge flop (a clock behind an inverter) already launches half
# a cycle late, and a latch behind it would race. A chain never ends on a
# synchronizer's first stage.
set flops {}
set row_pitch [expr {int($scan_row_pitch * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCE] getNet] eq "NULL"} {
    lassign [$inst getLocation] x y
    set clock [[$inst findITerm CLK] getNet]
    set falling 0
    foreach pin [$clock getITerms] {
      if {[$pin isOutputSignal] && [string match sg13g2_inv_* [[[$pin getInst] getMaster] getName]]} {
        set falling 1
      }
    }
    set row [expr {$y / $row_pitch}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $inst [$clock getName] $row $along $falling]
  }
}
set flops [lsort -integer -index 3 $flops]
set flops [lsort -integer -index 2 $flops]
set flops [lsort -index 1 $flops]

set db [ord::get_db]
set enable_net [odb::dbNet_create $block scan_enable]
set enable_gate [odb::dbInst_create $block [$db findMaster $scan_enable_gate] scan_enable_gate]
[$enable_gate findITerm A] connect [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
[$enable_gate findITerm B] connect [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
[$enable_gate findITerm X] connect $enable_net
set core [$block getCoreArea]
$enable_gate setLocation [$core xMax] [expr {([$core yMin] + [$core yMax]) / 2}]
$enable_gate setPlacementStatus PLACED

set total [llength $flops]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
  for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
    if {![regexp {stage1} [[lindex $members $last 0] getName]]} {
      break
    }
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set pad [$block findInst u_pad_scan_in_$chain]
  set signal [[$pad findITerm p2c] getNet]
  set signal_clock ""
  set signal_falling 0
  foreach member $members {
    lassign $member inst clock row along falling
    if {$signal_clock ne "" && $clock ne $signal_clock && !$signal_falling} {
      set latch [odb::dbInst_create $block [$db findMaster $scan_lockup] scan_lockup_$lockups]
      set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_high 0]] scan_lockup_tie_$lockups]
      set tie_net [odb::dbNet_create $block scan_lockup_tie_net_$lockups]
      [$tie findITerm [lindex $tie_high 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $signal
      [$latch findITerm GATE_N] connect [$block findNet $signal_clock]
      set signal [odb::dbNet_create $block scan_lockup_net_$lockups]
      [$latch findITerm Q] connect $signal
      lassign [$inst getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      incr lockups
    }
    [$inst findITerm SCD] connect $signal
    [$inst findITerm SCE] connect $enable_net
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_chain_${chain}_[$inst getId]]
    }
    set signal [$output getNet]
    set signal_clock $clock
    set signal_falling $falling
  }

  set out [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set tied [$out getNet]
  $out disconnect
  $out connect $signal
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
  }
  puts "scan chain $chain: [llength $members] flops"
}
puts "scan chains: $total flops, $lockups lockup latches"

# electrical repair
estimate_parasitics -placement
repair_design
global_connect

# legal placement
detailed_placement
optimize_mirroring
with_output_to_variable placement_check {
  check_placement -verbose
}
puts -nonewline $placement_check
if {[regexp {violation} $placement_check]} {
  error "illegal placement"
}

# every supply pin on a supply net
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 9]"
}

# every endpoint constrained
estimate_parasitics -placement
with_output_to_variable unconstrained {
  check_setup -unconstrained_endpoints -verbose
}
puts -nonewline $unconstrained
if {[regexp {unconstrained endpoints} $unconstrained]} {
  error "unconstrained endpoints"
}
report_wns -digits 3
report_tns -digits 3

# routing demand
if {$place_congestion_estimate} {
  with_output_to_variable route_log {
    global_route -allow_congestion -verbose
  }
  puts -nonewline $route_log
  set file [open $report_dir/place_route_estimate.txt w]
  puts -nonewline $file $route_log
  close $file
}

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
