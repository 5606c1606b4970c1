`timescale 1ns/1ps

module tb_spi_csr;

  localparam realtime CLK_HALF = 4.34;
  localparam realtime FAST = 100.0;
  localparam realtime SLOW = 2000.0;
  localparam realtime RESET_LENGTH = 2000.0;
  localparam logic [31:0] CHIP_ID = 32'h524E_4304;
  localparam logic [31:0] FRAMES_VALUE = 32'h1234_5678;
  localparam logic [31:0] UCYCLES_VALUE = 32'h0000_1ABC;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        por_rst_n;
  logic        core_rst_n;
  logic        spi_sck = 1'b0;
  logic        spi_csn;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        spi_wr_valid;
  logic [6:0]  spi_wr_addr;
  logic [31:0] spi_wr_data;
  logic        spi_rd_req;
  logic [6:0]  spi_rd_addr;
  logic        wr_valid;
  logic [6:0]  wr_addr;
  logic [31:0] wr_data;
  logic        rd_req;
  logic [31:0] rd_data;
  logic        rd_ack;
  logic        soft_reset;
  logic        en;
  logic        adapt;
  logic        mute_force;
  logic [3:0]  lshift;
  logic [83:0] mu;
  logic        mem_go;
  logic        mem_we;
  logic [1:0]  mem_space;
  logic [8:0]  mem_index;
  logic [31:0] mem_wdata;
  logic        irq;
  logic        mute;
  logic        fault;

  // inputs of the register block that other units drive
  logic        rx_valid = 1'b0;
  logic        mem_busy = 1'b0;
  logic        mem_rdone = 1'b0;
  logic [31:0] mem_rdata = '0;
  logic [6:0]  events = '0;
  logic        clr_busy = 1'b0;
  logic        run = 1'b0;
  logic        locked = 1'b0;
  logic        bist_done = 1'b0;
  logic        bist_fail = 1'b0;

  // transfers placed by the bench at an exact cycle
  logic        inject_wr = 1'b0;
  logic        inject_rd = 1'b0;
  logic [6:0]  inject_addr = '0;
  logic [31:0] inject_data = '0;

  int          errors = 0;
  int          checks = 0;
  int          wr_count = 0;
  int          rd_count = 0;
  int          go_count = 0;

  always #CLK_HALF clk = ~clk;

  reset_sync u_rsync_clk (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (por_rst_n)
  );

  assign core_rst_n = por_rst_n & ~soft_reset;

  spi_target u_spi (
    .spi_clk   (spi_sck),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .rst_n_pad (rst_n),
    .test_mode (1'b0),
    .clk       (clk),
    .por_rst_n (por_rst_n),
    .wr_valid  (spi_wr_valid),
    .wr_addr   (spi_wr_addr),
    .wr_data   (spi_wr_data),
    .rd_req    (spi_rd_req),
    .rd_addr   (spi_rd_addr),
    .rd_data   (rd_data),
    .rd_ack    (rd_ack)
  );

  assign wr_valid = spi_wr_valid | inject_wr;
  assign wr_addr = inject_wr ? inject_addr : spi_wr_addr;
  assign wr_data = inject_wr ? inject_data : spi_wr_data;
  assign rd_req = spi_rd_req | inject_rd;

  csr u_csr (
    .clk        (clk),
    .por_rst_n  (por_rst_n),
    .rst_n      (core_rst_n),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_req     (rd_req),
    .rd_addr    (inject_rd ? inject_addr : spi_rd_addr),
    .rd_data    (rd_data),
    .rd_ack     (rd_ack),
    .rx_valid   (rx_valid),
    .soft_reset (soft_reset),
    .en         (en),
    .adapt      (adapt),
    .mute_force (mute_force),
    .lshift     (lshift),
    .mu         (mu),
    .mem_go     (mem_go),
    .mem_we     (mem_we),
    .mem_space  (mem_space),
    .mem_index  (mem_index),
    .mem_wdata  (mem_wdata),
    .mem_busy   (mem_busy),
    .mem_rdone  (mem_rdone),
    .mem_rdata  (mem_rdata),
    .evt_ovr    (events[0]),
    .evt_sync   (events[1]),
    .evt_sat    (events[2]),
    .evt_drop   (events[3]),
    .evt_merr   (events[4]),
    .evt_upd    (events[5]),
    .evt_out    (events[6]),
    .clr_busy   (clr_busy),
    .run        (run),
    .locked     (locked),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .frames     (FRAMES_VALUE),
    .ucycles    (UCYCLES_VALUE),
    .irq        (irq),
    .mute       (mute),
    .fault      (fault)
  );

  always @(posedge clk) begin
    if (spi_wr_valid) begin
      wr_count++;
    end
    if (spi_rd_req) begin
      rd_count++;
    end
    if (mem_go) begin
      go_count++;
    end
    if (rd_ack && !core_rst_n) begin
      errors++;
      $display("ERROR %0t: read answered in a core reset", $time);
    end
  end

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 40) begin
        $display("ERROR %0t: %s", $time, message);
      end
    end
  endtask

  // register model
  logic [31:0] model_ctrl;
  logic [6:0]  model_sticky;
  logic [6:0]  model_irqen;
  logic [31:0] model_mu [4];
  logic [31:0] model_maddr;
  logic [31:0] model_mwdata;
  logic [31:0] model_mrdata;

  task automatic model_reset();
    model_ctrl = 32'h60;
    model_sticky = '0;
    model_irqen = '0;
    for (int s = 0; s < 4; s++) begin
      model_mu[s] = '0;
    end
    model_maddr = '0;
    model_mwdata = '0;
    model_mrdata = '0;
  endtask

  function automatic logic [31:0] live_status();
    return {18'd0, locked, run, bist_fail, bist_done, mem_busy, clr_busy, 8'd0};
  endfunction

  function automatic logic [31:0] model_read(input logic [6:0] address);
    case (address)
      7'h00: return CHIP_ID;
      7'h01: return model_ctrl;
      7'h02: return live_status() | 32'(model_sticky);
      7'h03: return 32'(model_irqen);
      7'h04, 7'h05, 7'h06, 7'h07: return model_mu[address - 7'h04];
      7'h08: return model_maddr;
      7'h09: return model_mwdata;
      7'h0A: return {31'd0, mem_busy};
      7'h0B: return model_mrdata;
      7'h0C: return FRAMES_VALUE;
      7'h0D: return UCYCLES_VALUE;
      default: return '0;
    endcase
  endfunction

  task automatic model_write(input logic [6:0] address, input logic [31:0] data);
    case (address)
      7'h01: model_ctrl = data[3] ? 32'h60 : data & 32'hF7;
      7'h02: model_sticky = model_sticky & ~data[6:0];
      7'h03: model_irqen = data[6:0];
      7'h04, 7'h05, 7'h06, 7'h07: model_mu[address - 7'h04] = data & 32'h0F01_FFFF;
      7'h08: model_maddr = data & 32'h0000_31FF;
      7'h09: model_mwdata = data;
      default: ;
    endcase
  endtask

  // spi master, mode 0; pulse_bit >= 0 drops rst_n for RESET_LENGTH from the start of that bit,
  // and held_until >= 0 starts the transaction with rst_n low and releases it at that bit
  task automatic spi_transfer(input logic [47:0] bits, input int length, input realtime period,
                              input int pulse_bit, input int held_until, output logic [47:0] miso);
    miso = '0;
    if (held_until >= 0) begin
      rst_n = 1'b0;
      #(RESET_LENGTH);
    end
    spi_csn = 1'b0;
    #(period / 2);
    for (int b = 0; b < length; b++) begin
      if (b == pulse_bit) begin
        fork
          begin
            rst_n = 1'b0;
            #(RESET_LENGTH);
            rst_n = 1'b1;
          end
        join_none
      end
      if (b == held_until) begin
        rst_n = 1'b1;
      end
      spi_mosi = bits[47 - b];
      #(period / 2);
      spi_sck = 1'b1;
      miso[47 - b] = spi_miso;
      #(period / 4);
      check(spi_miso === miso[47 - b], "miso changed on the rising edge");
      #(period / 4);
      spi_sck = 1'b0;
    end
    #(period / 2);
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    if (held_until >= length) begin
      rst_n = 1'b1;
    end
    #(period > 200.0 ? period : 200.0);
    wait (rst_n);
    #10;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data, input realtime period = FAST);
    logic [47:0] miso;
    spi_transfer({1'b0, address, data, 8'd0}, 40, period, -1, -1, miso);
    repeat (12) @(posedge clk);
    model_write(address, data);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data, input realtime period = FAST);
    logic [47:0] miso;
    spi_transfer({1'b1, address, 40'd0}, 48, period, -1, -1, miso);
    check(miso[47:32] == '0, "miso not low during command and dummy");
    data = miso[31:0];
  endtask

  task automatic read_check(input logic [6:0] address, input string label, input realtime period = FAST);
    logic [31:0] data;
    logic [31:0] expected;
    expected = model_read(address);
    spi_read(address, data, period);
    check(data === expected, $sformatf("%s: read %02h gave %h, expected %h", label, address, data, expected));
  endtask

  task automatic read_all(input string label);
    for (int a = 0; a < 128; a++) begin
      read_check(7'(a), label);
    end
  endtask

  task automatic read_writable(input string label);
    for (int a = 1; a <= 9; a++) begin
      read_check(7'(a), label);
    end
  endtask

  task automatic pulse_event(input int bit_number);
    @(negedge clk);
    events[bit_number] = 1'b1;
    @(negedge clk);
    events[bit_number] = 1'b0;
    model_sticky[bit_number] = 1'b1;
  endtask

  task automatic check_ports(input string label);
    logic [20:0] step;
    repeat (2) @(posedge clk);
    #1;
    check(en == model_ctrl[0] && adapt == model_ctrl[1] && mute_force == model_ctrl[2] && lshift == model_ctrl[7:4], {label, ": CTRL outputs"});
    for (int s = 0; s < 4; s++) begin
      step = {model_mu[s][27:24], model_mu[s][16:0]};
      check(mu[21 * s +: 21] == step, $sformatf("%s: mu %0d", label, s));
    end
    check(irq == |(model_sticky & model_irqen), {label, ": irq"});
    check(fault == (model_sticky[0] || model_sticky[1]), {label, ": fault"});
    check(mute == (model_ctrl[2] || !model_ctrl[0] || model_sticky[0] || model_sticky[1] || !locked || clr_busy || !core_rst_n), {label, ": mute"});
  endtask

  task automatic power_on();
    #5;
    spi_csn = 1'b1;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    model_reset();
    #10;
  endtask

  // every register, its reset value, write and read back
  task automatic test_registers();
    logic [31:0] data;
    power_on();
    repeat (5) @(posedge clk);
    #1;
    check(irq === 1'b0 && fault === 1'b0 && mute === 1'b1 && soft_reset === 1'b0, "pins after reset");
    locked = 1'b1;
    bist_done = 1'b1;
    read_all("reset");
    for (int round = 0; round < 2; round++) begin
      for (int a = 0; a < 128; a++) begin
        data = $urandom;
        if (a == 1) begin
          data[3] = 1'b0;
        end
        if (a == 2 || a == 10) begin
          continue;
        end
        spi_write(7'(a), data);
      end
      read_all($sformatf("round %0d", round));
      check_ports($sformatf("round %0d", round));
    end
    check(go_count == 0, "mem_go without a write of MCTRL");
    // live status bits one at a time
    {locked, run, bist_fail, bist_done, mem_busy, clr_busy} = '0;
    for (int b = 0; b < 6; b++) begin
      {locked, run, bist_fail, bist_done, mem_busy, clr_busy} = 6'(1 << b);
      read_check(7'h02, $sformatf("live bit %0d", b));
      read_check(7'h0A, $sformatf("mctrl busy %0d", b));
      check_ports($sformatf("live bit %0d", b));
    end
    {locked, run, bist_fail, bist_done, mem_busy, clr_busy} = 6'b100000;
  endtask

  // indirect memory access registers
  task automatic test_memory_registers();
    logic [31:0] word;
    spi_write(7'h08, 32'hFFFF_FFFF);
    spi_write(7'h09, 32'hCAFE_F00D);
    go_count = 0;
    spi_write(7'h0A, 32'h0000_0003);
    check(go_count == 1, "one mem_go for a write access");
    check(mem_we && mem_space == 2'd3 && mem_index == 9'h1FF && mem_wdata == 32'hCAFE_F00D, "memory request fields");
    spi_write(7'h08, 32'h0000_1123);
    spi_write(7'h0A, 32'h0000_0001);
    check(go_count == 2 && !mem_we && mem_space == 2'd1 && mem_index == 9'h123, "read request fields");
    spi_write(7'h0A, 32'h0000_0002);
    check(go_count == 2, "MCTRL without go starts nothing");
    word = $urandom;
    @(negedge clk);
    mem_rdata = word;
    mem_rdone = 1'b1;
    @(negedge clk);
    mem_rdone = 1'b0;
    mem_rdata = ~word;
    model_mrdata = word;
    read_check(7'h0B, "MRDATA after mem_rdone");
    spi_write(7'h0B, 32'h0);
    read_check(7'h0B, "MRDATA is read only");
  endtask

  // sticky bits, interrupt, mute and fault
  task automatic test_status();
    spi_write(7'h01, 32'h0000_0061);
    spi_write(7'h03, 32'h0000_007F);
    for (int b = 0; b < 7; b++) begin
      pulse_event(b);
      read_check(7'h02, $sformatf("event %0d", b));
      check_ports($sformatf("event %0d", b));
      spi_write(7'h02, 32'(1 << b));
      read_check(7'h02, $sformatf("clear %0d", b));
      check_ports($sformatf("clear %0d", b));
    end
    // irq only through its enable
    for (int b = 0; b < 7; b++) begin
      spi_write(7'h03, 32'h7F ^ (32'h1 << b));
      pulse_event(b);
      check_ports($sformatf("irq masked %0d", b));
      spi_write(7'h03, 32'h7F);
      check_ports($sformatf("irq unmasked %0d", b));
      spi_write(7'h02, 32'h7F);
    end
    // set wins over a clearing write in the same cycle
    pulse_event(5);
    @(negedge clk);
    inject_addr = 7'h02;
    inject_data = 32'h0000_007F;
    inject_wr = 1'b1;
    events[5] = 1'b1;
    @(negedge clk);
    inject_wr = 1'b0;
    events[5] = 1'b0;
    model_sticky = 7'b010_0000;
    read_check(7'h02, "event and clear in one cycle");
    spi_write(7'h02, 32'h7F);
    read_check(7'h02, "cleared");
    // mute terms
    spi_write(7'h01, 32'h0000_0065);
    check_ports("mute forced");
    spi_write(7'h01, 32'h0000_0060);
    check_ports("not enabled");
    spi_write(7'h01, 32'h0000_0061);
    check_ports("enabled");
    check(!mute, "mute low when enabled and locked");
    locked = 1'b0;
    check_ports("unlocked");
    locked = 1'b1;
    clr_busy = 1'b1;
    check_ports("clear running");
    clr_busy = 1'b0;
    check_ports("clear done");
    pulse_event(0);
    check_ports("overrun");
    spi_write(7'h02, 32'h1);
    pulse_event(1);
    check_ports("lock lost");
    spi_write(7'h02, 32'h2);
    check_ports("no fault");
  endtask

  // soft reset: 16 cycles, clk registers back to reset, spi side and crossings kept
  task automatic test_soft_reset();
    int high_cycles;
    logic [31:0] data;
    for (int round = 0; round < 3; round++) begin
      spi_write(7'h03, 32'h55);
      spi_write(7'h04, 32'h0301_2345);
      spi_write(7'h09, 32'h1234_5678);
      read_check(7'h09, "before soft reset");
      fork
        spi_write(7'h01, 32'h0000_00FF);
        begin
          wait (soft_reset);
          high_cycles = 0;
          while (soft_reset) begin
            @(posedge clk);
            #1;
            high_cycles++;
          end
        end
      join
      check(high_cycles == 16, $sformatf("soft reset lasted %0d cycles", high_cycles));
      model_reset();
      check_ports("after soft reset");
      wr_count = 0;
      read_writable("after soft reset");
      check(wr_count == 0, "soft reset replayed a write");
      spi_write(7'h09, 32'h0BAD_CAFE + round);
      check(wr_count == 1, "one write after soft reset");
      read_check(7'h09, "write after soft reset");
      // transfers that meet the soft reset are dropped and flagged once it ends
      @(negedge clk);
      inject_addr = 7'h01;
      inject_data = 32'h8;
      inject_wr = 1'b1;
      @(negedge clk);
      inject_wr = 1'b0;
      wait (soft_reset);
      @(negedge clk);
      case (round)
        0: begin
          inject_addr = 7'h01;
          inject_data = 32'hFF;
          inject_wr = 1'b1;
        end
        1: begin
          inject_addr = 7'h09;
          inject_rd = 1'b1;
        end
        default: begin
          rx_valid = 1'b1;
        end
      endcase
      @(negedge clk);
      inject_wr = 1'b0;
      inject_rd = 1'b0;
      rx_valid = 1'b0;
      data = rd_data;
      model_reset();
      // two cycles of the soft reset have passed since it was seen
      high_cycles = 2;
      while (soft_reset) begin
        @(posedge clk);
        #1;
        high_cycles++;
      end
      check(high_cycles == 16, $sformatf("soft reset with a transfer inside lasted %0d cycles", high_cycles));
      repeat (3) @(posedge clk);
      check(rd_data == data, "read answered during soft reset");
      model_sticky[3] = 1'b1;
      read_writable($sformatf("drop %0d", round));
      read_check(7'h02, $sformatf("drop %0d status", round));
      spi_write(7'h02, 32'h8);
      read_check(7'h02, "drop cleared");
    end
  endtask

  // first transaction after rst_n, at 10 MHz and at a slow clock
  task automatic test_first_after_reset(input realtime period);
    logic [47:0] miso;
    logic [31:0] data;
    for (int gap = 0; gap < 3; gap++) begin
      rst_n = 1'b0;
      #(RESET_LENGTH);
      rst_n = 1'b1;
      model_reset();
      #(1.0 + 7.0 * gap);
      spi_write(7'h03, 32'h0000_002A + gap, period);
      read_check(7'h03, $sformatf("first read after rst_n, period %0t", period), period);
      spi_write(7'h05, 32'h0F01_FFFF, period);
      read_writable("after first transaction");
    end
  endtask

  // rst_n low at any time inside a transaction ignores it whole
  task automatic test_reset_inside(input realtime period, input int step);
    logic [47:0] miso;
    int before_wr;
    int before_rd;
    for (int b = 0; b <= 48; b += step) begin
      power_on();
      spi_write(7'h09, 32'h5A5A_0000 + b);
      read_check(7'h09, "before the pulse");
      // read with a pulse at bit b
      before_rd = rd_count;
      spi_transfer({1'b1, 7'h09, 40'd0}, 48, period, b, -1, miso);
      if (b < 48) begin
        model_reset();
      end
      check(miso[31:0] == '0 || b >= 16, $sformatf("read with rst_n at bit %0d returned %h", b, miso[31:0]));
      check(rd_count == before_rd || b >= 8, $sformatf("read with rst_n at bit %0d reached the core", b));
      // write with a pulse at bit b
      before_wr = wr_count;
      spi_transfer({1'b0, 7'h03, 32'h0000_007F, 8'd0}, 40, period, b, -1, miso);
      repeat (20) @(posedge clk);
      check(wr_count == before_wr || b >= 40, $sformatf("write with rst_n at bit %0d reached the core", b));
      if (b >= 40) begin
        model_write(7'h03, 32'h0000_007F);
      end
      read_writable($sformatf("rst_n at bit %0d", b));
      // transaction that starts in reset and sees rst_n rise at bit b
      before_rd = rd_count;
      spi_transfer({1'b1, 7'h00, 40'd0}, 48, period, -1, b, miso);
      model_reset();
      check(rd_count == before_rd && miso == '0, $sformatf("read released at bit %0d was not ignored", b));
      before_wr = wr_count;
      spi_transfer({1'b0, 7'h03, 32'h0000_007F, 8'd0}, 40, period, -1, b, miso);
      repeat (20) @(posedge clk);
      check(wr_count == before_wr, $sformatf("write released at bit %0d was not ignored", b));
      read_check(7'h03, "after a write released in the transaction");
      read_check(7'h00, "next transaction framed");
    end
  endtask

  // a short transaction is ignored and the next one is framed from its first bit
  task automatic test_short();
    logic [47:0] miso;
    int before_wr;
    before_wr = wr_count;
    spi_transfer({1'b0, 7'h03, 32'h0000_007F, 8'd0}, 39, FAST, -1, -1, miso);
    repeat (20) @(posedge clk);
    check(wr_count == before_wr, "39-bit write took effect");
    read_check(7'h03, "after a short write");
    spi_transfer({1'b1, 7'h00, 40'd0}, 12, FAST, -1, -1, miso);
    read_check(7'h00, "after a short read");
  endtask

  initial begin
    string only;
    if (!$value$plusargs("only=%s", only)) begin
      only = "all";
    end
    test_registers();
    if (only == "all" || only == "status") begin
      test_memory_registers();
      test_status();
      test_soft_reset();
      test_short();
    end
    if (only == "all" || only == "reset") begin
      test_first_after_reset(FAST);
      test_first_after_reset(SLOW);
    end
    if (only == "all" || only == "reset" || only == "inside") begin
      test_reset_inside(FAST, 1);
      test_reset_inside(SLOW, 5);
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
    #500ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
