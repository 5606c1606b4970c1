  // one write of CTRL placed at each clk edge around the edge that accepts a frame
  localparam logic [31:0] EDGE_CTRL_HELD    = 32'h23;
  localparam logic [31:0] EDGE_CTRL_WRITTEN = 32'hD1;

  // The write lands 1 to 10 edges after its last data bit, and the frame is accepted 0 to 7 edges after
  // the first clk edge that follows E(191). Offsets -13 to 9 from that edge therefore reach every edge
  // from three before the accepting edge to three after it.
  localparam int EDGE_FIRST  = -13;
  localparam int EDGE_LAST   = 9;
  localparam int EDGE_POINTS = EDGE_LAST - EDGE_FIRST + 1;

  // lane count from the part code of ID, UCYCLES of an adapting update from it
  localparam int EDGE_LANES        = (ID_VALUE[31:8] == 24'h524E44) ? 4 : 3;
  localparam int EDGE_ADAPT_CYCLES = 857 + 356 * ((72 + EDGE_LANES - 1) / EDGE_LANES);

  // an update without adaptation ends before slot 8, 64 bit times after E(191)
  localparam int EDGE_PLAIN_LIMIT = 3600;

  // forward and backward energies of stages 0 and 11 of reference 0
  int edge_words[4] = '{144, 216, 155, 227};

  realtime clk_rise_time = 0.0;
  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  // rising edge of clk 'count' periods after the first one that follows 'when'
  function automatic realtime edge_after(input realtime when, input int count);
    longint periods;
    periods = longint'($floor((when - clk_rise_time) / clk_period)) + 1;
    return clk_rise_time + real'(periods + count) * clk_period;
  endfunction

  task automatic run_ctrl_edge();
    frame_t           frame[EDGE_POINTS + 2];
    int               index[EDGE_POINTS + 2];
    int               outcome[EDGE_POINTS];
    rnc_tb_model      branch[4];
    logic [3:0][23:0] words;
    logic [31:0]      status;
    logic [31:0]      ucycles;
    logic [31:0]      energy[4];
    int               plain_cycles;
    int               boundary;
    int               count_old;
    int               count_new;
    bit               adapted;
    bit               plain;
    bit               match_old;
    bit               match_new;
    bit               apart;
    realtime          target;
    realtime          last_bit;
    string            what;

    watchdog_ns = 10.0e6;
    model.clear();
    for (int s = 0; s < 4; s++) begin
      model.mu[s] = 32'h0;
    end
    #(2000.0);
    rst_n = 1'b1;
    wait_clear_done("ctrl edge after rst_n");

    // setup; small coefficients and steps keep the words from clamping
    for (int i = 0; i < 8; i++) begin
      host_mem_write(maddr_word(0, pick(0, 319)), 32'(signed'(junk()) >>> 1));
    end
    for (int i = 0; i < 8; i++) begin
      host_mem_write(maddr_word(1, pick(0, 287)), 32'(signed'(junk()) >>> 8));
    end
    for (int s = 0; s < 4; s++) begin
      host_write(7'(REG_MU0 + s), 32'h0F000000 | (junk() & 32'h1FFFF));
    end
    host_write(REG_CTRL, EDGE_CTRL_HELD);

    // priming frame for the lock, one update with CTRL held, the sweep, one frame after it
    void'(push_frame(tb_frame::expect_frame(tb_frame::make_frame('0, '0), '0)));
    for (int f = 0; f < EDGE_POINTS + 2; f++) begin
      frame[f] = tb_frame::random_frame();
      index[f] = push_frame(frame[f]);
    end

    model.frame(tb_frame::make_refs(frame[0]), tb_frame::make_mics(frame[0]), int'(EDGE_CTRL_HELD[7:4]),
                EDGE_CTRL_HELD[1], words);
    wait_edge(index[0], 200);
    wait_update_done("ctrl edge, first update", status);
    host_write(REG_STATUS, STICKY);

    plain_cycles = -1;
    boundary = -1;
    count_old = 0;
    count_new = 0;
    for (int point = 0; point < EDGE_POINTS; point++) begin
      int f;
      int offset;
      f = point + 1;
      offset = EDGE_FIRST + point;
      what = $sformatf("CTRL 0x%02h at offset %0d", EDGE_CTRL_WRITTEN, offset);

      // model branches: bit 1 ADAPT written, bit 0 LSHIFT written
      for (int b = 0; b < 4; b++) begin
        branch[b] = new model;
        branch[b].frame(tb_frame::make_refs(frame[f]), tb_frame::make_mics(frame[f]),
                        int'(b[0] ? EDGE_CTRL_WRITTEN[7:4] : EDGE_CTRL_HELD[7:4]),
                        b[1] ? EDGE_CTRL_WRITTEN[1] : EDGE_CTRL_HELD[1], words);
      end
      apart = 1'b0;
      foreach (edge_words[i]) begin
        apart = apart | (branch[0].lattice[edge_words[i]] != branch[3].lattice[edge_words[i]]);
      end
      check(apart, $sformatf("%s: bench model gives the same energies for s = %0d and s = %0d", what,
                             EDGE_CTRL_HELD[7:4], EDGE_CTRL_WRITTEN[7:4]));

      // last data bit a quarter period after the chosen edge
      wait_edge(index[f], 150);
      target = edge_after(hub_e0_time[index[f]] + 191.0 * 2.0 * bclk_half, offset) + clk_period / 4.0;
      wait_until(target - spi_half * 79.0, what);
      spi_write(REG_CTRL, EDGE_CTRL_WRITTEN);
      last_bit = $realtime - 2.0 * spi_half - spi_gap;
      check(last_bit - target < 0.01 && target - last_bit < 0.01,
            $sformatf("bench timing: %s has its last bit at %0.3f ns, planned %0.3f ns", what, last_bit, target));

      wait_update_done(what, status);
      check((status & 32'h1B) == 0 && status[ST_LOCK], $sformatf("%s: STATUS 0x%08h", what, status));
      spi_read(REG_UCYCLES, ucycles);
      host_write(REG_STATUS, STICKY);
      foreach (edge_words[i]) begin
        mem_read(2, edge_words[i], energy[i]);
      end
      spi_write(REG_CTRL, EDGE_CTRL_HELD);

      adapted = (ucycles == EDGE_ADAPT_CYCLES);
      plain = ucycles < EDGE_PLAIN_LIMIT && (plain_cycles < 0 || ucycles == plain_cycles);
      check(adapted || plain, $sformatf("%s: UCYCLES %0d, expected %0d with adaptation or below %0d (%0d before) without",
                                        what, ucycles, EDGE_ADAPT_CYCLES, EDGE_PLAIN_LIMIT, plain_cycles));
      if (plain) begin
        plain_cycles = int'(ucycles);
      end
      match_old = 1'b1;
      match_new = 1'b1;
      foreach (edge_words[i]) begin
        match_old = match_old && energy[i] === branch[0].lattice[edge_words[i]];
        match_new = match_new && energy[i] === branch[3].lattice[edge_words[i]];
      end
      check(match_old || match_new,
            $sformatf("%s: energies %08h %08h %08h %08h, expected %08h %08h %08h %08h (s = %0d) or %08h %08h %08h %08h (s = %0d)",
                      what, energy[0], energy[1], energy[2], energy[3],
                      branch[0].lattice[edge_words[0]], branch[0].lattice[edge_words[1]],
                      branch[0].lattice[edge_words[2]], branch[0].lattice[edge_words[3]], EDGE_CTRL_HELD[7:4],
                      branch[3].lattice[edge_words[0]], branch[3].lattice[edge_words[1]],
                      branch[3].lattice[edge_words[2]], branch[3].lattice[edge_words[3]], EDGE_CTRL_WRITTEN[7:4]));

      // both fields old, both new, or split
      checks++;
      if (adapted && match_old) begin
        outcome[point] = 0;
        count_old++;
        note($sformatf("%s: both old, UCYCLES %0d and the energies of s = %0d", what, ucycles, EDGE_CTRL_HELD[7:4]));
      end else if (plain && match_new) begin
        outcome[point] = 1;
        count_new++;
        note($sformatf("%s: both new, UCYCLES %0d and the energies of s = %0d", what, ucycles, EDGE_CTRL_WRITTEN[7:4]));
      end else begin
        outcome[point] = 2;
        fail($sformatf("%s: the update took ADAPT %s (UCYCLES %0d) and LSHIFT %s (energies of s = %0d)", what,
                       adapted ? "old" : "new", ucycles, match_new ? "new" : "old",
                       match_new ? EDGE_CTRL_WRITTEN[7:4] : EDGE_CTRL_HELD[7:4]));
      end
      if (outcome[point] != 1 && boundary < 0) begin
        boundary = point;
      end
      check(outcome[point] != 1 || boundary < 0,
            $sformatf("%s: both new after the write at offset %0d kept an old field", what, EDGE_FIRST + boundary));

      // the model goes on with the state that was read
      model = branch[{!adapted, match_new}];
    end

    check(count_new > 0 && count_old > 0,
          $sformatf("ctrl edge: %0d updates took both fields new and %0d both old, want at least one of each",
                    count_new, count_old));
    check(boundary >= 3 && EDGE_POINTS - boundary >= 4,
          $sformatf("ctrl edge: the first update to keep an old field came at offset %0d, want three offsets before it and four from it",
                    EDGE_FIRST + boundary));
    note($sformatf("ctrl edge: offsets %0d to %0d took both new, the first old field came at offset %0d",
                   EDGE_FIRST, EDGE_FIRST + boundary - 1, EDGE_FIRST + boundary));
  endtask
