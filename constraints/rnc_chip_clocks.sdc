create_clock -name clk -period 8.68 [get_ports clk]
create_clock -name tdm_bclk -period 488.28 [get_ports tdm_bclk]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
