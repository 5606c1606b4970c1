# rst_n is asynchronous to every clock. its release must reach the spi flops before the first spi_sck edge of a
# transaction that starts as it rises, half an spi_sck period (50 ns) later at the earliest, and one core period keeps
# it well inside that
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
