`timescale 1ns/1ps

module tb_mbist;

  localparam int N_SP = 8;
  localparam int N_MACROS = N_SP + 1;
  localparam int LIMIT_CYCLES = 6000;

`ifdef FAULT_SP
  localparam logic [N_MACROS-1:0] EXPECT_FAILS = 9'b0_0000_1000;
`elsif FAULT_TP
  localparam logic [N_MACROS-1:0] EXPECT_FAILS = 9'b1_0000_0000;
`else
  localparam logic [N_MACROS-1:0] EXPECT_FAILS = '0;
`endif

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                bist_mode = 1'b0;
  logic [14:0]         bist_bus;
  logic                bist_done;
  logic                bist_fail;
  logic [N_MACROS-1:0] fails;
  logic                sp_ce = 1'b0;
  logic                sp_we = 1'b0;
  logic [8:0]          sp_addr = '0;
  logic [31:0]         sp_wdata = '0;
  logic [31:0]         sp_rdata [N_SP];
  logic                tp_we = 1'b0;
  logic [8:0]          tp_waddr = '0;
  logic [31:0]         tp_wdata = '0;
  logic                tp_re = 1'b0;
  logic [8:0]          tp_raddr = '0;
  logic [31:0]         tp_rdata;
  int                  errors = 0;
  int                  checks = 0;

  always #4.34 clk = ~clk;

  mbist #(.N_MACROS(N_MACROS)) u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_mode (bist_mode),
    .bist_bus  (bist_bus),
    .bist_done (bist_done),
    .fails     (fails),
    .bist_fail (bist_fail)
  );

  genvar i;

  for (i = 0; i < N_SP; i++) begin : g_sp
    sram_sp_512x32 u_sram (
      .clk        (clk),
      .ce         (sp_ce),
      .we         (sp_we),
      .addr       (sp_addr),
      .wdata      (sp_wdata ^ 32'(32'h0101_0101 * i)),
      .rdata      (sp_rdata[i]),
      .bist_mode  (bist_mode),
      .bist_bus   (bist_bus),
      .bist_clear (rst_n),
      .bist_fail  (fails[i])
    );
  end

  sram_tp_512x32 u_tp (
    .clk        (clk),
    .we         (tp_we),
    .waddr      (tp_waddr),
    .wdata      (tp_wdata),
    .re         (tp_re),
    .raddr      (tp_raddr),
    .rdata      (tp_rdata),
    .bist_mode  (bist_mode),
    .bist_bus   (bist_bus),
    .bist_clear (rst_n),
    .bist_fail  (fails[N_SP])
  );

  // fault placement: a single-port bit stuck on every read, or a two-port bit flipped on the very last read of the march
`ifdef FAULT_SP
  defparam g_sp[3].u_sram.u_macro.FAULT_ON = 1;
  defparam g_sp[3].u_sram.u_macro.FAULT_ADDR = 300;
  defparam g_sp[3].u_sram.u_macro.FAULT_BIT = 7;
`endif
`ifdef FAULT_TP
  defparam u_tp.u_macro.FAULT_ON = 1;
  defparam u_tp.u_macro.FAULT_ADDR = 0;
  defparam u_tp.u_macro.FAULT_BIT = 31;
  defparam u_tp.u_macro.FAULT_READ = 5;
`endif

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  task automatic release_reset();
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic run_bist();
    int cycles;
    cycles = 0;
    bist_mode = 1'b1;
    release_reset();
    while (!bist_done && cycles < 2 * LIMIT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    $display("bist cycles %0d (from reset release to bist_done)", cycles);
    check(bist_done, "bist_done never rose");
    check(cycles < LIMIT_CYCLES, $sformatf("bist took %0d cycles", cycles));
    check(cycles >= 5120, $sformatf("bist took only %0d cycles for 5,120 operations", cycles));
    #1;
    check(bist_fail == (EXPECT_FAILS != 0), $sformatf("bist_fail %0b", bist_fail));
    check(fails == EXPECT_FAILS, $sformatf("collar fails %b, expected %b", fails, EXPECT_FAILS));
    repeat (200) @(posedge clk);
    #1;
    check(bist_done && bist_fail == (EXPECT_FAILS != 0), "result not held");
    check(bist_bus == '0, "bus not idle after the test");
    rst_n = 1'b0;
    #1;
    check(!bist_done && !bist_fail && fails == '0, "reset does not clear the result");
  endtask

  // one write then reads on every macro, with the capture timing of the wrappers
  task automatic run_function();
    logic [31:0] expect_sp [512];
    logic [31:0] expect_tp [512];
    logic [31:0] previous [N_SP];
    int address;
    bist_mode = 1'b0;
    release_reset();
    for (int a = 0; a < 512; a++) begin
      expect_sp[a] = $urandom;
      expect_tp[a] = $urandom;
      @(negedge clk);
      sp_ce = 1'b1;
      sp_we = 1'b1;
      sp_addr = 9'(a);
      sp_wdata = expect_sp[a];
      tp_we = 1'b1;
      tp_waddr = 9'(a);
      tp_wdata = expect_tp[a];
    end
    @(negedge clk);
    sp_ce = 1'b0;
    sp_we = 1'b0;
    tp_we = 1'b0;
    for (int n = 0; n < 200; n++) begin
      address = $urandom_range(511);
      @(negedge clk);
      sp_ce = 1'b1;
      sp_we = 1'b0;
      sp_addr = 9'(address);
      tp_re = 1'b1;
      tp_raddr = 9'(address);
      for (int i = 0; i < N_SP; i++) begin
        previous[i] = sp_rdata[i];
      end
      // read edge t
      @(negedge clk);
      sp_ce = 1'b0;
      tp_re = 1'b0;
      for (int i = 0; i < N_SP; i++) begin
        check(sp_rdata[i] == previous[i], "rdata changed one edge after the read");
      end
      // edge t+1 holds the word
      @(negedge clk);
      for (int i = 0; i < N_SP; i++) begin
        check(sp_rdata[i] == (expect_sp[address] ^ 32'(32'h0101_0101 * i)), $sformatf("sp %0d read %0d", i, address));
      end
      check(tp_rdata == expect_tp[address], $sformatf("tp read %0d", address));
      // a write keeps the capture register
      sp_ce = 1'b1;
      sp_we = 1'b1;
      sp_addr = 9'((address + 1) % 512);
      sp_wdata = ~expect_sp[(address + 1) % 512];
      expect_sp[(address + 1) % 512] = ~expect_sp[(address + 1) % 512];
      @(negedge clk);
      sp_ce = 1'b0;
      sp_we = 1'b0;
      @(negedge clk);
      check(sp_rdata[0] == expect_sp[address], "write disturbed the capture register");
    end
    repeat (LIMIT_CYCLES) @(posedge clk);
    #1;
    check(!bist_done && !bist_fail && bist_bus == '0 && fails == '0, "bist active in func mode");
  endtask

  initial begin
    string mode;
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "bist";
    end
    if (mode == "bist") begin
      run_bist();
    end else begin
      run_function();
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
