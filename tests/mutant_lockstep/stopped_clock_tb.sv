`timescale 1ns/1ps

module stopped_clock_tb;

  localparam real CLK_PERIOD = 8.68;
  localparam real SCK_HALF = 50.0;
  localparam real RESET_LOW = 2000.0;
  localparam logic [6:0] ADDR_IRQEN = 7'h03;
  localparam logic [31:0] IRQEN_WORD = 32'h0000_007f;
  localparam int WRITE_LIMIT = 10;
  localparam int RESTART_CYCLES = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_csn = 1'b1;
  logic spi_mosi = 1'b0;

  wire       chip_tdm_dout;
  wire       chip_spi_miso;
  wire       chip_irq;
  wire       chip_mute;
  wire       chip_fault;
  wire [7:0] chip_scan_out;
  wire       chip_bist_done;
  wire       chip_bist_fail;
  wire       mutant_tdm_dout;
  wire       mutant_spi_miso;
  wire       mutant_irq;
  wire       mutant_mute;
  wire       mutant_fault;
  wire [7:0] mutant_scan_out;
  wire       mutant_bist_done;
  wire       mutant_bist_fail;

  rnc_chip chip (
    .clk         (clk),
    .rst_n       (rst_n),
    .tdm_bclk    (1'b0),
    .tdm_fsync   (1'b0),
    .tdm_din_ref (1'b0),
    .tdm_din_err (1'b0),
    .tdm_dout    (chip_tdm_dout),
    .spi_sck     (spi_sck),
    .spi_csn     (spi_csn),
    .spi_mosi    (spi_mosi),
    .spi_miso    (chip_spi_miso),
    .irq         (chip_irq),
    .mute        (chip_mute),
    .fault       (chip_fault),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (chip_scan_out),
    .bist_done   (chip_bist_done),
    .bist_fail   (chip_bist_fail)
  );

  rnc_chip_mutant mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .tdm_bclk    (1'b0),
    .tdm_fsync   (1'b0),
    .tdm_din_ref (1'b0),
    .tdm_din_err (1'b0),
    .tdm_dout    (mutant_tdm_dout),
    .spi_sck     (spi_sck),
    .spi_csn     (spi_csn),
    .spi_mosi    (spi_mosi),
    .spi_miso    (mutant_spi_miso),
    .irq         (mutant_irq),
    .mute        (mutant_mute),
    .fault       (mutant_fault),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (mutant_scan_out),
    .bist_done   (mutant_bist_done),
    .bist_fail   (mutant_bist_fail)
  );

  task automatic run_clock(input int cycles);
    repeat (cycles) begin
      #(CLK_PERIOD / 2);
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [39:0] bits;
    bits = {1'b0, address, data};
    spi_csn = 1'b0;
    for (int i = 39; i >= 0; i--) begin
      spi_mosi = bits[i];
      #(SCK_HALF);
      spi_sck = 1'b1;
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
    #(SCK_HALF);
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // first write pulse of each, in cycles after clk starts again
  int chip_cycle = 0;
  int mutant_cycle = 0;
  int chip_writes = 0;
  int mutant_writes = 0;

  task automatic run_and_watch(input int cycles);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      run_clock(1);
      if (chip.u_core.u_spi.wr_valid === 1'b1) begin
        chip_writes++;
        if (chip_cycle == 0)
          chip_cycle = cycle;
      end
      if (mutant.u_core.u_spi.wr_valid === 1'b1) begin
        mutant_writes++;
        if (mutant_cycle == 0)
          mutant_cycle = cycle;
      end
    end
  endtask

  // clk stopped from before the rst_n release until after the write
  initial begin
    logic [31:0] chip_irqen;
    logic [31:0] mutant_irqen;
    string verdict;

    #10;
    rst_n = 1'b0;
    run_clock(50);
    #(RESET_LOW - 50 * CLK_PERIOD);
    rst_n = 1'b1;
    #200;
    spi_write(ADDR_IRQEN, IRQEN_WORD);
    #200;
    run_and_watch(RESTART_CYCLES);

    chip_irqen = 32'(chip.u_core.u_csr.irq_enable);
    mutant_irqen = 32'(mutant.u_core.u_csr.irq_enable);
    $display("write seen %0d times in the design, first %0d cycles after clk starts; %0d times in the mutant, first after %0d",
             chip_writes, chip_cycle, mutant_writes, mutant_cycle);
    $display("IRQEN 0x%08h in the design, 0x%08h in the mutant", chip_irqen, mutant_irqen);

    verdict = "";
    if (chip_writes != 1 || mutant_writes != 1)
      verdict = "the write must land once in each";
    else if (mutant_cycle != chip_cycle - 1)
      verdict = "the mutant must take the write exactly one cycle earlier";
    else if (chip_cycle > WRITE_LIMIT)
      verdict = $sformatf("the write must land within %0d cycles", WRITE_LIMIT);
    else if (chip_irqen !== IRQEN_WORD || mutant_irqen !== IRQEN_WORD)
      verdict = $sformatf("IRQEN must read 0x%08h in both", IRQEN_WORD);

    if (verdict == "")
      $display("STOPPED CLOCK PASS: write after %0d cycles in the design and %0d in the mutant, IRQEN 0x%08h in both",
               chip_cycle, mutant_cycle, chip_irqen);
    else
      $display("STOPPED CLOCK FAIL: %s", verdict);
    $finish;
  end

endmodule
