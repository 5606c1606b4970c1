include = "signoff/rnc_chip.limits.toml"
design = "eco/rev2_design.json"
patience = 4

# revision 2, the divergence guard, with ID 0x524E4305 (that of release
# 1.4), made on the routed rnc_chip database (Herblay-RNC revision 2 ECO)
[files]
synth = "build/rnc_chip_rev2/1_synth.v"
odb = "build/rnc_chip_rev2/6_final.odb"
gds = "build/rnc_chip_rev2/6_final.gds"

# the start is the routed and repaired rnc_chip database before fill
[frozen]
start = "build/rnc_chip/5_3_eco.odb"
keep = ["placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_core.u_csr.div$_DFF_PN0_", "u_core.u_csr.div_count\\[0\\]$_DFFE_PN0P_", "u_core.u_csr.div_count\\[1\\]$_DFFE_PN0P_",
          "u_core.u_csr.clamp_seen$_DFF_PN0_", "u_core.u_csr.irq_enable\\[7\\]$_DFFE_PN0P_"]
reason = "the five registers of revision 2 are new sinks on leaf nets of the existing clock tree"


# the ECO's own targets
# the patch is 5 registers and 46 gates, and three buffers keep the
# registers it reads to the fanout limit of 8 (rd_req, wr_addr[0] and
# wr_valid drive 7 or 8 loads on the rnc_chip database); the start cells
# are do-not-touch, so a repair round could add no other cell
[[goal]]
figure = "cells_added"
max = 54

# every start cell keeps its place, its size and its existence
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# 91 nets change connections, and the detailed router moves the wires of
# about 40 neighbours to make room for them (134 in the ninth whole
# sign-off)
[[goal]]
figure = "nets_rerouted"
max = 140

# the kit's deck checks TopMetal2's space beside a wide line (TM2.bR) only
# among its recommended rules, which sign-off leaves out; the own deck
# checks it on the GDS (items own/tm2_wide_space/TM2.bR)
[decks]
own = ["scripts/tm2_wide_space.drc"]

[[mode]]
name = "func"
sdc = ["constraints/rnc_chip_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rnc_chip_bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rnc_chip_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rnc_chip_shift.sdc"]

# spi_sck runs only inside a transaction, so no synchronizer could release
# the SPI registers. They are held by rst_n and by spi_csn high, and leave
# reset while spi_sck is idle.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["core_spi_miso", "u_core.u_spi.*", "u_core.u_csr.wr_data", "u_core.u_csr.wr_addr", "u_core.rd_addr"]
modes = ["func", "bist"]
reason = "SPI registers reset directly by rst_n or spi_csn high, released while spi_sck is idle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "board reset, released in each domain by its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "the reset synchronizers are bypassed by rst_n in the test modes, so the tester controls reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["core_mute", "u_core.u_spi.read_toggle", "u_core.u_spi.u_sync_write.d", "u_core.u_tdm.frame_locked",
        "u_core.u_tdm.rx_toggle", "u_core.u_tdm.tx_toggle"]
reason = "mute level, frame lock and the toggles that announce each held word, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tdm.held_slot", "u_core.u_tdm.held_ref", "u_core.u_tdm.held_err"]
reason = "received word and its slot, held in tdm_bclk until the next word and taken by clk one cycle after rx_toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tdm.tx_hold"]
reason = "speaker words, held in clk for a frame and loaded by tdm_bclk after tx_toggle arrives"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.read_word"]
reason = "read data, written by clk within a few core cycles of the read request and loaded by the SPI shifter eight spi_sck periods after it, during the dummy byte"

[[crossing]]
scheme = "qualified"
from = ["u_core.rd_addr", "u_core.u_csr.wr_addr", "u_core.u_csr.wr_data"]
reason = "register address and write data, held in spi_sck for the rest of the transaction and taken by clk after the write or read toggle arrives"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "mode pins, held for the whole of a mode"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the locked board budgets name func alone; bist runs the same board
[[timing.port]]
name = ["tdm_fsync", "tdm_din_ref", "tdm_din_err", "tdm_dout"]
modes = ["bist"]
input_ns = [0.0, 220.0]
output_ns = [0.0, 240.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[timing.port]]
name = ["spi_csn", "spi_mosi", "spi_miso"]
modes = ["bist"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 35.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# tester budget at the 40 ns scan clock
[[timing.port]]
name = ["*"]
modes = ["capture", "shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[power]
workload = "test=workload"
from_ns = "frames_start_ns"
to_ns = "frames_end_ns"

# the output pads' own limits (2.1 pF, 1.2 ns) lie below the 10 pF board
# load that the specification sets; their tables reach it
[[timing.macro_pin]]
name = ["u_pad_tdm_dout/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_fault/pad", "u_pad_mute/pad",
        "u_pad_bist_done/pad", "u_pad_bist_fail/pad", "u_pad_scan_out_*/pad"]
reason = "board load of 10 pF on every output pad, within the range of the pad's delay tables"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains, their enable gate and the lockup latches are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"

# the kit's wrapper around a core of the bench, which behaves as the kit's
# core and can hold a stuck cell, so that the bist_fault run sees a BIST
# miscompare at the pins
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v", "build/rnc_chip_rev2/src/tb/sram_1p_core.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "build/rnc_chip_rev2/src/tb/sram_2p_core.sv"]
