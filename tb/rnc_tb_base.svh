  // register map
  localparam logic [6:0] REG_ID      = 7'h00;
  localparam logic [6:0] REG_CTRL    = 7'h01;
  localparam logic [6:0] REG_STATUS  = 7'h02;
  localparam logic [6:0] REG_IRQEN   = 7'h03;
  localparam logic [6:0] REG_MU0     = 7'h04;
  localparam logic [6:0] REG_MADDR   = 7'h08;
  localparam logic [6:0] REG_MWDATA  = 7'h09;
  localparam logic [6:0] REG_MCTRL   = 7'h0A;
  localparam logic [6:0] REG_MRDATA  = 7'h0B;
  localparam logic [6:0] REG_FRAMES  = 7'h0C;
  localparam logic [6:0] REG_UCYCLES = 7'h0D;

  localparam logic [31:0] ID_VALUE   = 32'h524E4304;
  localparam logic [31:0] CTRL_RESET = 32'h00000060;

  localparam logic [31:0] CTRL_EN    = 32'h1;
  localparam logic [31:0] CTRL_ADAPT = 32'h2;
  localparam logic [31:0] CTRL_MUTE  = 32'h4;
  localparam logic [31:0] CTRL_SRST  = 32'h8;

  localparam int ST_OVR   = 0;
  localparam int ST_SYNC  = 1;
  localparam int ST_SAT   = 2;
  localparam int ST_DROP  = 3;
  localparam int ST_MERR  = 4;
  localparam int ST_UPD   = 5;
  localparam int ST_OUT   = 6;
  localparam int ST_CLR   = 8;
  localparam int ST_MBUSY = 9;
  localparam int ST_BDONE = 10;
  localparam int ST_BFAIL = 11;
  localparam int ST_RUN   = 12;
  localparam int ST_LOCK  = 13;

  localparam logic [31:0] STICKY = 32'h7F;

  // lattice state words after a clear
  localparam logic [31:0] GAMMA_ONE = 32'h40000000;

  // clocks
  real clk_period = 8.68;
  real bclk_half = 244.14;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  longint cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // results
  int errors = 0;
  int checks = 0;
  int run_seed = 1;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL  %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  function automatic void note(input string message);
    $display("      %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic void check_word(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, got, want));
    end
  endfunction

  function automatic void finish_bench();
    $display("rnc_tb: %0d checks, %0d failed, %0.3f us simulated", checks, errors, $realtime / 1000.0);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endfunction

  function automatic logic [31:0] junk();
    return tb_frame::junk();
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(junk() % (high - low + 1));
  endfunction

  // watchdog in simulated time, set by each run
  real watchdog_ns = 1.0e6;
  initial begin
    #1;
    while ($realtime < watchdog_ns) begin
      #(watchdog_ns - $realtime + 1.0);
    end
    fail($sformatf("watchdog expired at %0.3f us", $realtime / 1000.0));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic wait_until(input realtime when, input string what);
    if (when < $realtime) begin
      fail($sformatf("bench timing: %s is %0.1f ns in the past", what, $realtime - when));
    end else begin
      #(when - $realtime);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // port checks
  bit pin_checks_on = 1'b0;
  bit csn_was_high = 1'b1;
  int reset_low_cycles = 0;

  initial begin
    // outputs are judged only once the first reset has acted
    wait_cycles(4);
    pin_checks_on = 1'b1;
  end

  always @(negedge clk) begin
    if (pin_checks_on) begin
      if ($isunknown({tdm_dout, spi_miso, irq, mute, fault, scan_out, bist_done, bist_fail})) begin
        fail($sformatf("unknown output: tdm_dout %b spi_miso %b irq %b mute %b fault %b scan_out %b bist %b%b",
                       tdm_dout, spi_miso, irq, mute, fault, scan_out, bist_done, bist_fail));
      end

      if (rst_n === 1'b0) begin
        reset_low_cycles++;
      end else begin
        reset_low_cycles = 0;
      end
      if (reset_low_cycles >= 2) begin
        if (tdm_dout !== 1'b0 || irq !== 1'b0 || fault !== 1'b0 || mute !== 1'b1 || spi_miso !== 1'b0) begin
          fail($sformatf("in rst_n: tdm_dout %b irq %b fault %b mute %b spi_miso %b (want 0 0 0 1 0)",
                         tdm_dout, irq, fault, mute, spi_miso));
        end
      end

      if (spi_csn === 1'b1 && csn_was_high && test_mode === 1'b0 && spi_miso !== 1'b0) begin
        fail("spi_miso high while spi_csn is high");
      end

      if (test_mode === 1'b0 && scan_en === 1'b0) begin
        if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
          fail($sformatf("bist_done %b bist_fail %b in func mode", bist_done, bist_fail));
        end
      end
    end
    csn_was_high = (spi_csn === 1'b1);
  end

  // rst_n pulse; other activity goes on meanwhile
  task automatic pulse_rst_n(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask
