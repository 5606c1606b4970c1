# hub side, every bit sampled and launched on the rising edge of tdm_bclk
set_input_delay -clock tdm_bclk -max 220.0 [get_ports {tdm_fsync tdm_din_ref tdm_din_err}]
set_input_delay -clock tdm_bclk -min 0.0 [get_ports {tdm_fsync tdm_din_ref tdm_din_err}]

# speaker bit j leaves at E(j-1) and is sampled by the hub at E(j)
set_output_delay -clock tdm_bclk -max 240.0 [get_ports tdm_dout]
set_output_delay -clock tdm_bclk -min 0.0 [get_ports tdm_dout]
