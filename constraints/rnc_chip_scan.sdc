# tester side, against the core clock pad
set_input_delay -clock clk -max 10.0 [get_ports scan_in*]
set_input_delay -clock clk -min 0.0 [get_ports scan_in*]
set_output_delay -clock clk -max 5.0 [get_ports scan_out*]
set_output_delay -clock clk -min 0.0 [get_ports scan_out*]
