# the scan enable of every flop is test_mode & scan_en, which is low here, so no flop takes its SCD input, but the kit's
# liberty checks SCD whatever the enable. a scan hop can join two clocks, and it is bounded to one core period without
# clock latency in place of the timer's closest-edge setup. its hold stays as in shift, and scan_in has a delay only
# to start from the clock
set_input_delay -clock clk -max 0.0 [get_ports scan_in*]
set_input_delay -clock clk -min 0.0 [get_ports scan_in*]
set scan_data [get_pins -quiet */SCD]
if {[llength $scan_data]} {
  set_max_delay 8.68 -ignore_clock_latency -to $scan_data
}

# scan_out shows the last flop of a chain, which means nothing outside the test modes, so it gets only the test period.
# it is left alone while the chains are unstitched and the pin is still tied low
set registers [all_registers -cells]
set chain_ends [lmap cell [get_fanin -to [get_ports scan_out*] -startpoints_only -flat -only_cells] {
  if {$cell ni $registers} continue
  set cell
}]
if {[llength $chain_ends]} {
  set_max_delay 40.0 -to [get_ports scan_out*]
}
