`include "rnc_tb_model.svh"

module rnc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // chip pins
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       tdm_bclk = 1'b0;
  logic       tdm_fsync = 1'b0;
  logic       tdm_din_ref = 1'b0;
  logic       tdm_din_err = 1'b0;
  wire        tdm_dout;
  logic       spi_sck = 1'b0;
  logic       spi_csn = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        irq;
  wire        mute;
  wire        fault;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;
  wire        bist_done;
  wire        bist_fail;

  rnc_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tdm_bclk    (tdm_bclk),
    .tdm_fsync   (tdm_fsync),
    .tdm_din_ref (tdm_din_ref),
    .tdm_din_err (tdm_din_err),
    .tdm_dout    (tdm_dout),
    .spi_sck     (spi_sck),
    .spi_csn     (spi_csn),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .mute        (mute),
    .fault       (fault),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  `include "rnc_tb_base.svh"
  `include "rnc_tb_hub.svh"
  `include "rnc_tb_host.svh"
  rnc_tb_model model = new();

  `include "rnc_tb_cases.svh"
  `include "rnc_tb_workload.svh"
  `include "rnc_tb_spi.svh"
  `include "rnc_tb_ctrl_edge.svh"
  `include "rnc_tb_resets.svh"
  `include "rnc_tb_bist.svh"
  `include "rnc_tb_numerics.svh"
  `include "rnc_tb_errors.svh"

  // run selection
  initial begin
    string test_name;
    int    seed_value;

    test_name = "workload";
    seed_value = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    tb_frame::state = 32'h9E3779B9 ^ seed_value;
    run_seed = seed_value;
    $display("rnc_tb: test=%s seed=%0d clk period %0.3f ns", test_name, seed_value, clk_period);

    case (test_name)
      "workload": run_workload();
      "spi":      run_spi();
      "ctrl_edge": run_ctrl_edge();
      "resets":   run_resets();
      "bist":     run_bist();
      "bist_fault": run_bist_fault();
      "numerics": run_numerics();
      "errors":   run_errors();
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase
    finish_bench();
  end

endmodule
