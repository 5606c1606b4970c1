source flow/settings.tcl

# func at the slow corner with placement parasitics, as clock-report-test
# reads the copy
set corners slow
load_views
set database $build_dir/4_cts.odb
if {[info exists ::env(FAULT_DB)]} {
  set database $::env(FAULT_DB)
}
read_db $database
set ::env(FLOW_SDC) constraints/rnc_chip_func.sdc
set ::clock_tree_built 1
read_constraints
layer_rc
estimate_parasitics -placement
set db [ord::get_db]
set block [ord::get_db_block]

# the revision 2 database keeps its start cells do-not-touch, which forbids
# the edits of the fault
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

proc rising_arrivals {} {
  set values {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# clk pad and the tree behind it
set pad ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
    set pad [$iterm getInst]
  }
}
set net [[$pad findITerm p2c] getNet]
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set location [[[lindex $loads 0] getInst] getLocation]

# delay cells between the pad and the tree until the earliest rising-edge
# pin is 0.5 ns past the falling edge of clk
set falling_edge [expr {[lindex [[get_clocks clk] waveform] 1] * 1e9}]
set master [$db findMaster $hold_cell_master]
set count 0
lassign [rising_arrivals] earliest latest
puts [format "rising-edge clk pins from %.3f to %.3f ns" $earliest $latest]
while {$earliest < $falling_edge + 0.5 && $count < 12} {
  set cell [odb::dbInst_create $block $master clock_fault_delay_$count]
  set delayed [odb::dbNet_create $block clock_fault_delayed_$count]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  set net $delayed
  incr count
  estimate_parasitics -placement
  lassign [rising_arrivals] earliest latest
}

# the copy must still pass a check that takes every arrival past the
# falling edge for a falling-edge pin
if {$earliest <= $falling_edge || $latest - $falling_edge >= 3.5} {
  error [format "rising-edge clk pins from %.3f to %.3f ns after %d cells, outside the fault" $earliest $latest $count]
}
puts [format "%d %s cells ahead of the clk tree: rising-edge clk pins from %.3f to %.3f ns, falling edge at %.3f ns" \
  $count $hold_cell_master $earliest $latest $falling_edge]
file mkdir $build_dir/tests
write_db $build_dir/tests/clock_faults.odb
