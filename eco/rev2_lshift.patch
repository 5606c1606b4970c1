diff -ruN old/model/rnc_model.py new/model/rnc_model.py
--- old/model/rnc_model.py
+++ new/model/rnc_model.py
@@ -31,7 +31,7 @@
 REG_MRDATA = 0x0B
 REG_FRAMES = 0x0C
 
-ID_VALUE = 0x524E4302
+ID_VALUE = 0x524E4303
 CTRL_RESET = 0x00000060
 CTRL_EN = 1 << 0
 CTRL_ADAPT = 1 << 1
diff -ruN old/model/test_model.py new/model/test_model.py
--- old/model/test_model.py
+++ new/model/test_model.py
@@ -226,7 +226,7 @@
     for lane in chip.lanes:
         assert lane.hist == [0] * 512 and lane.coef == [0] * 512
     assert chip.read_register(rm.REG_CTRL) == 0x60
-    assert chip.read_register(rm.REG_ID) == 0x524E4302
+    assert chip.read_register(rm.REG_ID) == 0x524E4303
 
 
 def test_first_stage_by_hand():
@@ -572,7 +572,7 @@
     assert run_frames(chip, [CLAMPED]) == [1]
     chip.write_register(rm.REG_CTRL, rm.CTRL_SRST)
     assert not chip.div and chip.div_count == 0
-    assert chip.read_register(rm.REG_ID) == 0x524E4302
+    assert chip.read_register(rm.REG_ID) == 0x524E4303
 
 
 def test_coefficients_frozen_while_div_set():
diff -ruN old/rtl/csr.sv new/rtl/csr.sv
--- old/rtl/csr.sv
+++ new/rtl/csr.sv
@@ -58,7 +58,7 @@
   localparam logic [6:0]  ADDR_MRDATA = 7'h0B;
   localparam logic [6:0]  ADDR_FRAMES = 7'h0C;
   localparam logic [6:0]  ADDR_UCYCLES = 7'h0D;
-  localparam logic [31:0] CHIP_ID = 32'h524E_4302;
+  localparam logic [31:0] CHIP_ID = 32'h524E_4303;
   localparam logic [3:0]  LSHIFT_RESET = 4'd6;
 
   logic        soft_start;
diff -ruN old/rtl/rnc_core.sv new/rtl/rnc_core.sv
--- old/rtl/rnc_core.sv
+++ new/rtl/rnc_core.sv
@@ -55,6 +55,7 @@
   logic                   adapt_run;
   logic                   mute_force;
   logic [3:0]             lshift;
+  logic [3:0]             update_lshift;
   logic [83:0]            mu;
   logic                   mem_go;
   logic                   mem_we;
@@ -263,7 +264,9 @@
     .locked          (locked),
     .en              (en),
     .adapt           (adapt_run),
+    .lshift          (lshift),
     .lat_start       (lat_start),
+    .lshift_q        (update_lshift),
     .x_ref           (x_ref),
     .lat_done        (lat_done),
     .clear           (clear),
@@ -314,7 +317,7 @@
     .rst_n       (core_rst_n),
     .start       (lat_start),
     .x_ref       (x_ref),
-    .lshift      (lshift),
+    .lshift      (update_lshift),
     .done        (lat_done),
     .b_valid     (b_valid),
     .b_index     (b_index),
diff -ruN old/rtl/sequencer.sv new/rtl/sequencer.sv
--- old/rtl/sequencer.sv
+++ new/rtl/sequencer.sv
@@ -10,7 +10,9 @@
   input  logic                  locked,
   input  logic                  en,
   input  logic                  adapt,
+  input  logic [3:0]            lshift,
   output logic                  lat_start,
+  output logic [3:0]            lshift_q,
   output logic [143:0]          x_ref,
   input  logic                  lat_done,
   output logic                  clear,
@@ -155,6 +157,7 @@
     if (!rst_n) begin
       start_request <= 1'b0;
       adapt_q <= 1'b0;
+      lshift_q <= '0;
       evt_ovr <= 1'b0;
       x_ref <= '0;
       mic <= '0;
@@ -169,6 +172,7 @@
         end else if (en) begin
           start_request <= 1'b1;
           adapt_q <= adapt;
+          lshift_q <= lshift;
           x_ref <= {rx_ref, ref_stage[4], ref_stage[3], ref_stage[2], ref_stage[1], ref_stage[0]};
           mic <= {mic_stage[3], mic_stage[2], mic_stage[1], mic_stage[0]};
         end
diff -ruN old/tb/README.rst new/tb/README.rst
--- old/tb/README.rst
+++ new/tb/README.rst
@@ -32,7 +32,7 @@
      - value
      - meaning
    * - ``ID_VALUE``
-     - 0x524E4302
+     - 0x524E4303
      - ``ID``
    * - ``UPDATE_CYCLES``
      - 9,401
diff -ruN old/tb/rnc_tb_base.svh new/tb/rnc_tb_base.svh
--- old/tb/rnc_tb_base.svh
+++ new/tb/rnc_tb_base.svh
@@ -11,7 +11,7 @@
   localparam logic [6:0] REG_FRAMES  = 7'h0C;
   localparam logic [6:0] REG_UCYCLES = 7'h0D;
 
-  localparam logic [31:0] ID_VALUE   = 32'h524E4302;
+  localparam logic [31:0] ID_VALUE   = 32'h524E4303;
   localparam logic [31:0] CTRL_RESET = 32'h00000060;
 
   // lane count figures
diff -ruN old/tests/unit/periph/tb_spi_csr.sv new/tests/unit/periph/tb_spi_csr.sv
--- old/tests/unit/periph/tb_spi_csr.sv
+++ new/tests/unit/periph/tb_spi_csr.sv
@@ -6,7 +6,7 @@
   localparam realtime FAST = 100.0;
   localparam realtime SLOW = 2000.0;
   localparam realtime RESET_LENGTH = 2000.0;
-  localparam logic [31:0] CHIP_ID = 32'h524E_4302;
+  localparam logic [31:0] CHIP_ID = 32'h524E_4303;
   localparam logic [31:0] FRAMES_VALUE = 32'h1234_5678;
   localparam logic [31:0] UCYCLES_VALUE = 32'h0000_1ABC;
 
