`timescale 1ns / 1ps

module rnc_core_bist_tb #(
  parameter int N_LANES = 4
);

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b1;
  logic       tdm_dout;
  logic       spi_miso;
  logic       irq;
  logic       mute;
  logic       fault;
  logic [7:0] scan_out;
  logic       bist_done;
  logic       bist_fail;
  int         cycles = 0;

  rnc_core #(
    .N_LANES (N_LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tdm_bclk    (1'b0),
    .tdm_fsync   (1'b0),
    .tdm_din_ref (1'b0),
    .tdm_din_err (1'b0),
    .tdm_dout    (tdm_dout),
    .spi_sck     (1'b0),
    .spi_csn     (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .mute        (mute),
    .fault       (fault),
    .test_mode   (1'b0),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  always #4.34 clk = ~clk;

  // memory bist with no frames at all, so every functional clock enable stays low after the clear
  logic fault_run = 1'b0;

  initial begin
    fault_run = $test$plusargs("fault");
    // a stuck capture bit in the last lane must reach bist_fail, which proves that its clock ran
    if (fault_run) force dut.g_lane[N_LANES - 1].u_lane.u_coef.rdata[5] = 1'b0;
    #2000;
    rst_n = 1'b1;
    while (!bist_done && cycles < 8000) begin
      @(posedge clk);
      cycles++;
    end
    $display("core with %0d lanes: bist_done %b bist_fail %b after %0d cycles", N_LANES, bist_done, bist_fail, cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    if (bist_done && (bist_fail == fault_run) && cycles < 6000 && !dut.lat_clk_en && !dut.lane_clk_en) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
