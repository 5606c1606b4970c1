set here [file dirname [info script]]

# function: scan and memory bist off, so clock_mux gives the tdm and spi flops their own clocks
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here rnc_chip_clocks.sdc]
source [file join $here rnc_chip_board.sdc]
source [file join $here rnc_chip_tdm.sdc]
source [file join $here rnc_chip_spi.sdc]
source [file join $here rnc_chip_reset.sdc]
source [file join $here rnc_chip_status.sdc]
source [file join $here rnc_chip_crossings.sdc]
source [file join $here rnc_chip_scan_off.sdc]
