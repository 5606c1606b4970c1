# host side, mode 0
set_input_delay -clock spi_sck -max 45.0 [get_ports {spi_csn spi_mosi}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_csn spi_mosi}]

# spi_miso is launched by a falling-edge flop and sampled by the host at the next rising edge, so its delay is against
# the rising edge
set_output_delay -clock spi_sck -max 35.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]
