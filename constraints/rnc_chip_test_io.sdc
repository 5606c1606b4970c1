# tester side, every pin against the 25 MHz core clock
set_input_delay -clock clk -max 10.0 [get_ports {tdm_fsync tdm_din_ref tdm_din_err spi_csn spi_mosi}]
set_input_delay -clock clk -min 0.0 [get_ports {tdm_fsync tdm_din_ref tdm_din_err spi_csn spi_mosi}]
set_output_delay -clock clk -max 5.0 [get_ports {tdm_dout spi_miso irq mute fault bist_done bist_fail}]
set_output_delay -clock clk -min 0.0 [get_ports {tdm_dout spi_miso irq mute fault bist_done bist_fail}]
