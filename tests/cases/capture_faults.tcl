source flow/settings.tcl

set database $build_dir/6_final.odb
if {[info exists ::env(FAULT_DB)]} {
  set database $::env(FAULT_DB)
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

# the revision 2 database keeps its start cells do-not-touch, which forbids
# the edits of the fault
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

set single {}
set dual {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $sram_sp {lappend single [$inst getName]} \
    $sram_tp {lappend dual [$inst getName]}
}
set mux_macro [$block findInst [lindex [lsort $single] 0]]
set flop_macro [$block findInst [lindex [lsort $dual] 0]]

# bist mux ahead of the capture register of A_DOUT[5]
set dout [[$mux_macro findITerm A_DOUT\[5\]] getNet]
set capture ""
foreach iterm [$dout getITerms] {
  if {[[$iterm getMTerm] getName] eq "D"} {
    set capture $iterm
  }
}
set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] capture_fault_mux]
set muxed [odb::dbNet_create $block capture_fault_muxed]
[$mux findITerm A0] connect $dout
[$mux findITerm A1] connect [[$mux_macro findITerm A_BIST_DIN\[5\]] getNet]
[$mux findITerm S] connect [[$mux_macro findITerm A_BIST_EN] getNet]
[$mux findITerm X] connect $muxed
$capture disconnect
$capture connect $muxed
$mux setLocation {*}[[$capture getInst] getLocation]
$mux setPlacementStatus PLACED
puts "[$mux getName] between [$mux_macro getName]/A_DOUT\[5\] and [[$capture getInst] getName]"

# second flop on B_DOUT[9], clocked and reset as the first
set dout [[$flop_macro findITerm B_DOUT\[9\]] getNet]
set first ""
set nets [list $dout]
for {set i 0} {$i < [llength $nets] && $first eq ""} {incr i} {
  foreach iterm [[lindex $nets $i] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D"} {
      set first $load
    } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]] && [$iterm isInputSignal]} {
      lappend nets [[$load findITerm X] getNet]
    }
  }
}
set flop [odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] capture_fault_flop]
[$flop findITerm D] connect $dout
[$flop findITerm CLK] connect [[$first findITerm CLK] getNet]
[$flop findITerm RESET_B] connect [[$first findITerm RESET_B] getNet]
[$flop findITerm Q] connect [odb::dbNet_create $block capture_fault_copy]
$flop setLocation {*}[$first getLocation]
$flop setPlacementStatus PLACED
puts "[$flop getName] on [$flop_macro getName]/B_DOUT\[9\] beside [$first getName]"

file mkdir $build_dir/tests
write_db $build_dir/tests/capture_faults.odb
