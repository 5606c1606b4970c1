# irq, mute, fault, bist_done and bist_fail are levels from clk registers that the host, the hub and the tester read
# without a clock. two core periods from the clk pin keep each pin settled long before a host can read the same bit of
# STATUS over spi
set_max_delay 17.36 -to [get_ports {irq mute fault bist_done bist_fail}]
