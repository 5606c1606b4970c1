module tb_lattice_engine;

  localparam int MAX_FRAMES = 512;
  localparam int WORDS = 512;
  localparam int ERRORS = 72;
  localparam int FRAME_LIMIT = 4000;

  logic         clk;
  logic         rst_n;
  logic         start;
  logic [143:0] x_ref;
  logic [3:0]   lshift;
  logic         done;
  logic         b_valid;
  logic [6:0]   b_index;
  logic [23:0]  b_data;
  logic         clear;
  logic [8:0]   clear_addr;
  logic         host_rd;
  logic [8:0]   host_addr;
  logic [31:0]  host_rdata;
  logic         host_rvalid;
  logic         bist_fail;

  logic [23:0]  x_mem [0:MAX_FRAMES*6-1];
  logic [7:0]   control_mem [0:MAX_FRAMES-1];
  logic [23:0]  b_mem [0:MAX_FRAMES*ERRORS-1];
  logic [31:0]  state_mem [0:MAX_FRAMES*WORDS-1];
  logic [31:0]  clear_mem [0:WORDS-1];

  logic [31:0]  host_word [0:WORDS-1];
  int           host_count;
  logic [23:0]  b_seen [0:ERRORS-1];
  int           b_count [0:ERRORS-1];
  int           b_total;
  logic         frame_active;
  int           frame_cycles;
  int           done_count;
  int           min_cycles;
  int           max_cycles;

  int           frames;
  int           x_errors;
  int           b_errors;
  int           state_errors;
  int           protocol_errors;
  int           checks;
  logic         x_check;
  logic [11:0]  recip_history;
  logic [31:0]  deferred_word;
  logic [8:0]   deferred_addr;

  lattice_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .x_ref       (x_ref),
    .lshift      (lshift),
    .done        (done),
    .b_valid     (b_valid),
    .b_index     (b_index),
    .b_data      (b_data),
    .clear       (clear),
    .clear_addr  (clear_addr),
    .host_rd     (host_rd),
    .host_addr   (host_addr),
    .host_rdata  (host_rdata),
    .host_rvalid (host_rvalid),
    .bist_mode   (1'b0),
    .bist_bus    (15'd0),
    .bist_clear  (rst_n),
    .bist_fail   (bist_fail)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // no unknown on any output once reset has been applied; the reduction form is used
  // because $isunknown of a concatenation reports unknown for known values in Icarus 13
  always @(posedge clk) begin
    if (x_check && ((^{done, b_valid, b_index, b_data, host_rdata, host_rvalid, bist_fail}) === 1'bx)) begin
      x_errors = x_errors + 1;
      if (x_errors < 10) begin
        $display("ERROR unknown output at %0t: done=%b b_valid=%b b_index=%b b_data=%h host_rvalid=%b host_rdata=%h bist_fail=%b", $time, done, b_valid, b_index, b_data, host_rvalid, host_rdata, bist_fail);
      end
    end
  end

  // the reciprocal must never see inputs 3, 6 or 9 cycles apart (not visible in a netlist)
`ifndef GATE_LEVEL
  always @(posedge clk) begin
    recip_history <= {recip_history[10:0], dut.u_recip.in_valid === 1'b1};
    if ((dut.u_recip.in_valid === 1'b1) && (recip_history[2] || recip_history[5] || recip_history[8])) begin
      protocol_errors = protocol_errors + 1;
      $display("ERROR reciprocal input spacing at %0t", $time);
    end
  end
`endif

  // backward errors and done
  always @(posedge clk) begin
    if (frame_active) begin
      frame_cycles = frame_cycles + 1;
    end
    if (b_valid === 1'b1) begin
      if (!frame_active || (b_index >= ERRORS)) begin
        protocol_errors = protocol_errors + 1;
        $display("ERROR b_valid outside an update or bad index %0d", b_index);
      end else begin
        b_seen[b_index] = b_data;
        b_count[b_index] = b_count[b_index] + 1;
        b_total = b_total + 1;
      end
    end
    if (done === 1'b1) begin
      done_count = done_count + 1;
      frame_active = 1'b0;
    end
    if (host_rvalid === 1'b1) begin
      if (host_count < WORDS) begin
        host_word[host_count] = host_rdata;
      end
      host_count = host_count + 1;
    end
  end

  task automatic read_state;
    host_count = 0;
    for (int a = 0; a < WORDS; a++) begin
      host_rd = 1'b1;
      host_addr = a[8:0];
      @(negedge clk);
    end
    host_rd = 1'b0;
    repeat (6) @(negedge clk);
    if (host_count != WORDS) begin
      protocol_errors = protocol_errors + 1;
      $display("ERROR %0d host words returned for %0d reads", host_count, WORDS);
    end
  endtask

  task automatic check_state(input int base, input string label);
    read_state();
    for (int a = 0; a < WORDS; a++) begin
      checks = checks + 1;
      if (host_word[a] !== state_mem[base + a]) begin
        state_errors = state_errors + 1;
        if (state_errors < 20) begin
          $display("ERROR %s %0d word %0d (w %0d k %0d) got %08x expected %08x", label, base / WORDS, a, a / ERRORS, a % ERRORS, host_word[a], state_mem[base + a]);
        end
      end
    end
  endtask

  task automatic reset_and_clear(input logic check_clear);
    x_check = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    x_check = 1'b1;
    repeat (2) @(negedge clk);
    for (int a = 0; a < WORDS; a++) begin
      clear = 1'b1;
      clear_addr = a[8:0];
      @(negedge clk);
    end
    clear = 1'b0;
    repeat (3) @(negedge clk);
    if (check_clear) begin
      host_count = 0;
      read_state();
      for (int a = 0; a < WORDS; a++) begin
        checks = checks + 1;
        if (host_word[a] !== clear_mem[a]) begin
          state_errors = state_errors + 1;
          $display("ERROR clear word %0d got %08x expected %08x", a, host_word[a], clear_mem[a]);
        end
      end
    end
  endtask

  task automatic run_frame(input int f);
    for (int k = 0; k < ERRORS; k++) begin
      b_count[k] = 0;
    end
    b_total = 0;
    done_count = 0;
    frame_cycles = 0;
    for (int r = 0; r < 6; r++) begin
      x_ref[24 * r +: 24] = x_mem[6 * f + r];
    end
    lshift = control_mem[f][3:0];
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    x_ref = {6{24'hA5A5A5}};
    lshift = ~control_mem[f][3:0];
    frame_active = 1'b1;

    // a host read during the update must wait for its end and see the new word
    if (control_mem[f][5]) begin
      repeat (300) @(negedge clk);
      deferred_addr = 9'(f * 37 % 504);
      host_count = 0;
      host_rd = 1'b1;
      host_addr = deferred_addr;
      @(negedge clk);
      host_rd = 1'b0;
      host_addr = 9'd0;
    end

    while (frame_active && (frame_cycles < FRAME_LIMIT)) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);

    if (frame_active || (done_count != 1)) begin
      protocol_errors = protocol_errors + 1;
      $display("ERROR frame %0d: done seen %0d times", f, done_count);
    end
    if (frame_cycles < min_cycles) begin
      min_cycles = frame_cycles;
    end
    if (frame_cycles > max_cycles) begin
      max_cycles = frame_cycles;
    end

    if (control_mem[f][5]) begin
      deferred_word = host_word[0];
      checks = checks + 1;
      if ((host_count != 1) || (deferred_word !== state_mem[f * WORDS + deferred_addr])) begin
        state_errors = state_errors + 1;
        $display("ERROR frame %0d deferred read of %0d: %0d words, got %08x expected %08x", f, deferred_addr, host_count, deferred_word, state_mem[f * WORDS + deferred_addr]);
      end
    end

    for (int k = 0; k < ERRORS; k++) begin
      checks = checks + 1;
      if (b_count[k] != 1) begin
        b_errors = b_errors + 1;
        $display("ERROR frame %0d b_%0d sent %0d times", f, k, b_count[k]);
      end else if (b_seen[k] !== b_mem[ERRORS * f + k]) begin
        b_errors = b_errors + 1;
        if (b_errors < 20) begin
          $display("ERROR frame %0d b_%0d got %06x expected %06x", f, k, b_seen[k], b_mem[ERRORS * f + k]);
        end
      end
    end

    check_state(f * WORDS, "state");
  endtask

  initial begin
    rst_n = 1'b0;
    start = 1'b0;
    x_ref = '0;
    lshift = '0;
    clear = 1'b0;
    clear_addr = '0;
    host_rd = 1'b0;
    host_addr = '0;
    x_check = 1'b0;
    recip_history = '0;
    frame_active = 1'b0;
    frame_cycles = 0;
    host_count = 0;
    x_errors = 0;
    b_errors = 0;
    state_errors = 0;
    protocol_errors = 0;
    checks = 0;
    min_cycles = FRAME_LIMIT;
    max_cycles = 0;
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 0;
    end
    $readmemh("lattice_x.hex", x_mem);
    $readmemh("lattice_control.hex", control_mem);
    $readmemh("lattice_b.hex", b_mem);
    $readmemh("lattice_state.hex", state_mem);
    $readmemh("lattice_clear.hex", clear_mem);

    // control: [3:0] lshift, [4] reset and clear first, [5] host read during the update,
    // [6] start the update without reading the cleared state first
    for (int f = 0; f < frames; f++) begin
      if (control_mem[f][4]) begin
        reset_and_clear(!control_mem[f][6]);
      end
      run_frame(f);
      repeat (f % 7) @(negedge clk);
    end

    if (frames == 0) begin
      protocol_errors = protocol_errors + 1;
    end
    $display("RESULT lattice frames %0d checks %0d cycles %0d..%0d b_errors %0d state_errors %0d protocol_errors %0d x_errors %0d", frames, checks, min_cycles, max_cycles, b_errors, state_errors, protocol_errors, x_errors);
    if ((b_errors + state_errors + protocol_errors + x_errors) == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
