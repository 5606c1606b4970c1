module sequencer_tb;

  localparam int N_LANES = 5;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  rx_valid = 1'b0;
  logic [2:0]            rx_slot = '0;
  logic [23:0]           rx_ref = '0;
  logic [23:0]           rx_err = '0;
  logic                  locked = 1'b1;
  logic                  en = 1'b1;
  logic                  adapt = 1'b1;
  logic                  lat_start;
  logic [143:0]          x_ref;
  logic                  lat_done = 1'b0;
  logic                  clear;
  logic [8:0]            clear_addr;
  logic                  clr_busy;
  logic [4:0]            frame_ptr;
  logic                  out_start;
  logic                  out_done = 1'b0;
  logic                  out_ready = 1'b0;
  logic                  adapt_start;
  logic [95:0]           mic;
  logic                  adapt_done = 1'b0;
  logic                  tx_load;
  logic                  mem_go = 1'b0;
  logic                  mem_we = 1'b0;
  logic [1:0]            mem_space = '0;
  logic [8:0]            mem_index = '0;
  logic [31:0]           mem_wdata = '0;
  logic                  mem_busy;
  logic                  mem_rdone;
  logic [31:0]           mem_rdata;
  logic                  lat_host_rd;
  logic [8:0]            lat_host_addr;
  logic [31:0]           lat_host_rdata = '0;
  logic                  lat_host_rvalid = 1'b0;
  logic [N_LANES-1:0]    host_en;
  logic                  host_we;
  logic [8:0]            host_addr;
  logic [31:0]           host_wdata;
  logic [N_LANES*32-1:0] host_rdata = '0;
  logic [N_LANES-1:0]    host_ack = '0;
  logic                  evt_ovr;
  logic                  evt_sync;
  logic                  evt_drop;
  logic                  evt_merr;
  logic                  evt_upd;
  logic                  evt_out;
  logic                  run;
  logic [31:0]           frames;
  logic [31:0]           ucycles;
  logic                  lat_clk_en;
  logic                  lane_clk_en;

  sequencer #(
    .N_LANES (N_LANES)
  ) dut (.*);

  always #4 clk = ~clk;

  int errors = 0;
  int checks = 0;
  int cycle = 0;
  int count_ovr = 0;
  int count_sync = 0;
  int count_drop = 0;
  int count_merr = 0;
  int count_upd = 0;
  int count_out = 0;
  int count_start = 0;
  int run_cycles = 0;
  int clear_writes = 0;
  logic [8:0] last_clear_addr;

  task automatic check(logic condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("MISMATCH %s at cycle %0d", what, cycle);
    end
  endtask

  task automatic tick(int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (evt_ovr) count_ovr++;
    if (evt_sync) count_sync++;
    if (evt_drop) count_drop++;
    if (evt_merr) count_merr++;
    if (evt_upd) count_upd++;
    if (evt_out) count_out++;
    if (lat_start) count_start++;
    if (run) run_cycles++;
    if (clear && rst_n) begin
      if (clear_writes > 0 && clear_addr != last_clear_addr + 9'd1) begin
        errors++;
        $display("MISMATCH clear address %0d after %0d", clear_addr, last_clear_addr);
      end
      last_clear_addr <= clear_addr;
      clear_writes++;
    end
  end

  // unit stand-ins with fixed latencies
  always @(posedge clk) begin
    if (lat_start) begin
      fork
        begin
          repeat (40) @(posedge clk);
          lat_done <= 1'b1;
          @(posedge clk);
          lat_done <= 1'b0;
        end
      join_none
    end
    if (out_start) begin
      fork
        begin
          repeat (30) @(posedge clk);
          out_done <= 1'b1;
          @(posedge clk);
          out_done <= 1'b0;
          repeat (8) @(posedge clk);
          out_ready <= 1'b1;
          @(posedge clk);
          out_ready <= 1'b0;
        end
      join_none
    end
    if (adapt_start) begin
      fork
        begin
          repeat (100) @(posedge clk);
          adapt_done <= 1'b1;
          @(posedge clk);
          adapt_done <= 1'b0;
        end
      join_none
    end
  end

  // lanes and lattice answer host accesses two cycles later
  logic [N_LANES-1:0] host_en_q = '0;
  logic [8:0]         host_addr_q = '0;
  logic               lat_host_rd_q = 1'b0;
  logic [8:0]         lat_host_addr_q = '0;

  always @(posedge clk) begin
    host_en_q <= host_en;
    host_addr_q <= host_addr;
    host_ack <= host_en_q;
    for (int l = 0; l < N_LANES; l++) host_rdata[32 * l +: 32] <= {8'(l), 15'd0, host_addr_q};
    lat_host_rd_q <= lat_host_rd;
    lat_host_addr_q <= lat_host_addr;
    lat_host_rvalid <= lat_host_rd_q;
    lat_host_rdata <= {16'hABCD, 7'd0, lat_host_addr_q};
  end

  task automatic word(input logic [2:0] slot, input logic [23:0] reference, input logic [23:0] microphone);
    rx_valid = 1'b1;
    rx_slot = slot;
    rx_ref = reference;
    rx_err = microphone;
    tick(1);
    rx_valid = 1'b0;
    tick(3);
  endtask

  task automatic frame(input int seed);
    for (int slot = 0; slot < 6; slot++) word(3'(slot), 24'(seed * 16 + slot), 24'(seed * 16 + 8 + slot));
  endtask

  task automatic memory(input logic write, input logic [1:0] space, input logic [8:0] index, input logic [31:0] data);
    mem_go = 1'b1;
    mem_we = write;
    mem_space = space;
    mem_index = index;
    mem_wdata = data;
    tick(1);
    mem_go = 1'b0;
  endtask

  task automatic wait_idle();
    int limit;
    limit = 0;
    while ((run || mem_busy) && limit < 2000) begin
      tick(1);
      limit++;
    end
    tick(2);
  endtask

  // host access and the lane or lattice port it must reach
  task automatic access(input logic write, input logic [1:0] space, input logic [8:0] index,
                        input int lane, input logic [8:0] address);
    int seen;
    int limit;
    logic [N_LANES-1:0] expect_lanes;
    memory(write, space, index, 32'h1234_0000 | 32'(index));
    check(mem_busy, "busy after go");
    seen = 0;
    limit = 0;
    expect_lanes = (lane < 0) ? {N_LANES{1'b1}} : N_LANES'(1) << lane;
    while (mem_busy && limit < 100) begin
      if (|host_en) begin
        seen++;
        check(host_en == expect_lanes, $sformatf("host_en %b for space %0d index %0d", host_en, space, index));
        check(host_addr == address, $sformatf("host_addr %0d for space %0d index %0d, expected %0d", host_addr, space, index, address));
        check(host_we == write, "host_we");
        check(lane_clk_en, "lane clock during host access");
        if (write) check(host_wdata == (32'h1234_0000 | 32'(index)), "host_wdata");
      end
      if (lat_host_rd) begin
        seen++;
        check(space == 2 && lat_host_addr == index, "lattice read address");
        check(lat_clk_en, "lattice clock during host access");
      end
      if (mem_rdone) begin
        if (space == 2) check(mem_rdata == {16'hABCD, 7'd0, index}, "lattice read data");
        else check(mem_rdata == {8'(lane < 0 ? 0 : lane), 15'd0, address}, $sformatf("lane read data %h", mem_rdata));
      end
      tick(1);
      limit++;
    end
    check(seen == 1, $sformatf("%0d issues for space %0d index %0d", seen, space, index));
    tick(2);
  endtask

  initial begin
    int mark;
    tick(3);
    rst_n = 1'b1;

    // clear, with a word and a memory request that must be refused
    check(clear && clr_busy && lat_clk_en && lane_clk_en, "clear after reset");
    word(3'd0, 24'd1, 24'd2);
    memory(1'b0, 2'd0, 9'd5, 32'd0);
    tick(1);
    check(count_drop == 1, "word dropped during clear");
    check(count_merr == 1, "memory request refused during clear");
    check(!mem_busy, "no request queued during clear");
    while (clr_busy) tick(1);
    check(clear_writes == 512, $sformatf("%0d clear writes", clear_writes));
    tick(12);
    check(!lat_clk_en && !lane_clk_en, "clocks stopped when idle");

    // slot 1 after the clear is discarded, so this frame is incomplete
    for (int slot = 1; slot < 6; slot++) word(3'(slot), 24'd0, 24'd0);
    tick(5);
    check(count_start == 0, "no update from a frame without slot 0");

    // one update with adaptation
    mark = run_cycles;
    frame(1);
    tick(3);
    check(count_start == 1, "update started");
    check(run, "run during update");
    check(x_ref == {24'd21, 24'd20, 24'd19, 24'd18, 24'd17, 24'd16}, "x_ref");
    check(mic == {24'd27, 24'd26, 24'd25, 24'd24}, "mic");
    check(frame_ptr == 0, "frame_ptr of the first update");
    wait_idle();
    check(count_upd == 1 && count_out == 1, "update and output events");
    check(frames == 1, "frames");
    check(ucycles == 32'(run_cycles - mark), $sformatf("ucycles %0d, run %0d", ucycles, run_cycles - mark));
    check(frame_ptr == 1, "frame_ptr after the update");
    check(ucycles > 150, "adaptation ran");

    // a complete frame during the update is an overrun and is dropped
    frame(2);
    tick(20);
    frame(3);
    check(count_ovr == 1, "overrun");
    wait_idle();
    check(count_start == 2 && count_upd == 2, "the running update completes alone");
    check(x_ref[23:0] == 24'd32, "x_ref kept from the update that ran");

    // frame without EN, then without ADAPT
    en = 1'b0;
    frame(4);
    tick(5);
    check(count_start == 2 && count_ovr == 1, "frame without EN dropped silently");
    en = 1'b1;
    adapt = 1'b0;
    frame(5);
    mark = run_cycles;
    wait_idle();
    check(count_start == 3 && ucycles < 150, $sformatf("update without adaptation, %0d cycles", ucycles));
    adapt = 1'b1;

    // out of order, then a new slot 0 restarts the frame
    word(3'd0, 24'd0, 24'd0);
    word(3'd1, 24'd0, 24'd0);
    word(3'd3, 24'd0, 24'd0);
    word(3'd4, 24'd0, 24'd0);
    word(3'd5, 24'd0, 24'd0);
    tick(5);
    check(count_start == 3, "out-of-order frame discarded");
    word(3'd0, 24'd0, 24'd0);
    word(3'd1, 24'd0, 24'd0);
    word(3'd0, 24'd0, 24'd0);
    for (int slot = 1; slot < 6; slot++) word(3'(slot), 24'd0, 24'd0);
    tick(3);
    check(count_start == 4, "slot 0 restarts assembly");
    wait_idle();

    // lock lost inside a frame
    word(3'd0, 24'd0, 24'd0);
    word(3'd1, 24'd0, 24'd0);
    locked = 1'b0;
    tick(3);
    check(count_sync == 1, "lock loss event");
    locked = 1'b1;
    for (int slot = 2; slot < 6; slot++) word(3'(slot), 24'd0, 24'd0);
    tick(3);
    check(count_start == 4, "frame broken by lock loss discarded");

    // memory spaces
    access(1'b1, 2'd0, 9'd319, -1, 9'd319);
    access(1'b0, 2'd0, 9'd7, 0, 9'd7);
    for (int index = 0; index < 288; index += 13) begin
      access(1'b1, 2'd1, 9'(index), (index % 72) % N_LANES, 9'(320 + 4 * ((index % 72) / N_LANES) + index / 72));
    end
    access(1'b0, 2'd1, 9'd287, (287 % 72) % N_LANES, 9'(320 + 4 * ((287 % 72) / N_LANES) + 3));
    access(1'b0, 2'd2, 9'd503, 0, 9'd0);
    mark = count_merr;
    memory(1'b1, 2'd2, 9'd3, 32'd0);
    memory(1'b0, 2'd0, 9'd320, 32'd0);
    memory(1'b0, 2'd1, 9'd288, 32'd0);
    memory(1'b0, 2'd3, 9'd0, 32'd0);
    tick(2);
    check(count_merr == mark + 4 && !mem_busy, "refused requests");

    // a request while busy is refused and the pending one completes
    memory(1'b0, 2'd0, 9'd9, 32'd0);
    memory(1'b0, 2'd0, 9'd10, 32'd0);
    tick(1);
    check(count_merr == mark + 5, "go while busy");
    wait_idle();
    check(mem_rdata[8:0] == 9'd9, "pending request completed");

    // a request during an update waits for the host phase
    frame(6);
    tick(2);
    memory(1'b1, 2'd1, 9'd100, 32'd5);
    while (run) begin
      check(host_en == '0, "no host access while the update runs");
      tick(1);
    end
    check(mem_busy, "request still queued at the end of the update");
    wait_idle();
    check(!mem_busy, "request served in the host phase");

    tick(20);
    $display("sequencer: %0d checks", checks);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
