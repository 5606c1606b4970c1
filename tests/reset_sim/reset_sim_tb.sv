`timescale 1ns/1ps

module reset_sim_tb;

  localparam real CLK_PERIOD = 8.68;
  localparam real BCLK_PERIOD = 488.28;
  localparam real RESET_LOW = 2000.0;
  localparam int FUNC_CYCLES = 70000;
  localparam int BIST_CYCLES = 60000;

  logic       clk = 1'b0;
  logic       tdm_bclk = 1'b0;
  logic       rst_n = 1'b0;
  logic       tdm_fsync = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  wire        tdm_dout;
  wire        spi_miso;
  wire        irq;
  wire        mute;
  wire        fault;
  wire  [7:0] scan_out;
  wire        bist_done;
  wire        bist_fail;

  rnc_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tdm_bclk    (tdm_bclk),
    .tdm_fsync   (tdm_fsync),
    .tdm_din_ref (1'b0),
    .tdm_din_err (1'b0),
    .tdm_dout    (tdm_dout),
    .spi_sck     (1'b0),
    .spi_csn     (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .mute        (mute),
`ifdef UNDRIVEN_FAULT
    .fault       (),
`else
    .fault       (fault),
`endif
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (8'h00),
    .scan_out    (scan_out),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(BCLK_PERIOD / 2) tdm_bclk = ~tdm_bclk;

  // frame start every 512 bit clocks, set up on the falling edge
  int bit_count = 0;
  always @(negedge tdm_bclk) begin
    tdm_fsync <= bit_count == 511;
    bit_count <= bit_count == 511 ? 0 : bit_count + 1;
  end

  wire [6:0] controls = {tdm_dout, spi_miso, irq, mute, fault, bist_done, bist_fail};
  string names [7] = '{"tdm_dout", "spi_miso", "irq", "mute", "fault", "bist_done", "bist_fail"};
  int failures = 0;

  task automatic reset_and_watch(string mode, int cycles);
    int unknown = 0;
    int changes = 0;
    logic [6:0] last;
    rst_n = 1'b0;
    #(RESET_LOW);
    @(negedge clk);
    rst_n = 1'b1;
    last = controls;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(CLK_PERIOD / 4);
      for (int pin = 0; pin < 7; pin++)
        if (controls[pin] !== last[pin])
          changes++;
      last = controls;
      for (int pin = 0; pin < 7; pin++) begin
        logic level;
        level = controls[6 - pin];
        if (level !== 1'b0 && level !== 1'b1) begin
          if (unknown < 10)
            $display("%s: %s is %b at %t, cycle %0d after reset", mode, names[pin], level, $realtime, cycle);
          unknown++;
        end
      end
    end
    $display("%s: %0d cycles checked after a reset of %0.0f ns, %0d unknown samples, %0d output changes, outputs %b at the end",
             mode, cycles, RESET_LOW, unknown, changes, controls);
    failures += unknown;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    reset_and_watch("func", FUNC_CYCLES);

    scan_en = 1'b1;
    reset_and_watch("bist", BIST_CYCLES);

    if (failures == 0)
      $display("RESET PASS: no control output unknown after reset");
    else
      $display("RESET FAIL: %0d unknown samples", failures);
    $finish;
  end

endmodule
