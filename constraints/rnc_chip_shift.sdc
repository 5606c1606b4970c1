set here [file dirname [info script]]

# scan shift: test_mode puts every flop on clk through clock_mux and bypasses the reset synchronizers, scan_en high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join $here rnc_chip_board.sdc]
source [file join $here rnc_chip_test_io.sdc]
source [file join $here rnc_chip_scan.sdc]
source [file join $here rnc_chip_reset.sdc]
