  // wait for the rising edge of irq after E(191) of hub frame 'index'; returns clk cycles from E(191)
  task automatic irq_latency(input int index, input string what, output longint latency);
    longint start;
    bit     late;
    late = hub_edge_frame > index || (hub_edge_frame == index && hub_edge_bit > 191);
    wait_edge(index, 191);
    start = hub_e191_cycle[index];
    if (!late) begin
      check(irq === 1'b0, $sformatf("%s: irq low at E(191) before the event", what));
    end
    while (irq !== 1'b1 && cycle - start < 30000) begin
      @(negedge clk);
    end
    latency = cycle - start;
    check(irq === 1'b1, $sformatf("%s: no rising edge of irq within 30000 cycles of E(191)", what));
  endtask

  // poll STATUS until the update has written its last coefficient and stopped running
  task automatic wait_update_done(input string what, output logic [31:0] status);
    int polls;
    polls = 0;
    spi_read(REG_STATUS, status);
    while ((!status[ST_UPD] || status[ST_RUN]) && polls < 80) begin
      spi_read(REG_STATUS, status);
      polls++;
    end
    check(status[ST_UPD] && !status[ST_RUN], $sformatf("%s: update not done, STATUS 0x%08h", what, status));
  endtask

  // model state after each update, for readback while frames go on
  logic [31:0] snapshot[int];

  function automatic void save_snapshot(input int update);
    for (int i = 0; i < 288; i++) begin
      snapshot[800 * update + i] = model.coef[i];
    end
    for (int i = 0; i < 512; i++) begin
      snapshot[800 * update + 288 + i] = model.lattice[i];
    end
  endfunction

  // a read may land before or after the update that starts next; either state is correct
  task automatic mem_expect_either(input int space, input int index, input logic [31:0] want_before,
                                   input logic [31:0] want_after, input string what);
    logic [31:0] data;
    spi_write(REG_MADDR, maddr_word(space, index));
    spi_write(REG_MCTRL, 32'h1);
    spi_read(REG_MRDATA, data);
    if (data !== want_before && data !== want_after) begin
      wait_mem_idle(what);
      spi_read(REG_MRDATA, data);
    end
    checks++;
    if (data !== want_before && data !== want_after) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h or, after the next update, 0x%08h", what, data, want_before,
                     want_after));
    end
  endtask

  // one reference case: setup, frames checked on tdm_dout, STATUS after every update, final state.
  // With 'measure' the irq latencies are taken and frames go on during the readback, which then
  // follows the bench model's state after each update.
  task automatic run_case(input string name, input bit measure, input int total, input bit sample);
    int          first;
    int          index[];
    logic [3:0]  sat_want[];
    bit          sat_seen;
    logic [3:0][23:0] words;
    logic [31:0] status;
    logic [31:0] frames_read;
    logic [31:0] ucycles;
    logic [31:0] sticky_irq;
    longint      latency;
    longint      update_max;
    longint      output_max;
    realtime     start_ns;
    int          started;
    int          errors_before;
    int          quiet_from;

    case_start(name);
    if (total < case_frame_count) begin
      total = case_frame_count;
    end
    index = new[total];
    sat_want = new[total];
    sticky_irq = measure ? (32'h1 << ST_UPD) : (32'h1 << ST_SAT);
    host_write(REG_IRQEN, sticky_irq);

    // priming frame: the port locks at the next E(0), words stay zero
    first = push_frame(tb_frame::expect_frame(tb_frame::make_frame('0, '0), '0));
    for (int f = 0; f < total; f++) begin
      frame_t frame;
      frame = case_frame(f % case_frame_count);
      model.frame(tb_frame::make_refs(frame), tb_frame::make_mics(frame), int'(ctrl_shadow[7:4]), ctrl_shadow[1],
                  words);
      if (measure) begin
        save_snapshot(f);
      end
      if (f < case_frame_count) begin
        model_agrees(name, f, words);
        words = case_words(f);
        sat_want[f] = case_sat[f][3:0];
      end else begin
        sat_want[f] = {3'b0, model.sat_flag};
      end
      if (f == case_frame_count - 1) begin
        model_state_agrees(name);
      end
      index[f] = push_frame(tb_frame::expect_frame(frame, words));
    end

    update_max = 0;
    output_max = 0;
    sat_seen = 1'b0;
    wait_edge(index[0], 0);
    start_ns = hub_e0_time[index[0]];
    for (int f = 0; f < case_frame_count; f++) begin
      string what;
      bit    measure_update;
      what = $sformatf("%s frame %0d", name, f);
      measure_update = (f % 2 == 0);

      if (measure) begin
        irq_latency(index[f], what, latency);
        if (measure_update) begin
          update_max = (latency > update_max) ? latency : update_max;
        end else begin
          output_max = (latency > output_max) ? latency : output_max;
        end
      end else begin
        wait_edge(index[f], 200);
      end
      check(mute === 1'b0 && fault === 1'b0, $sformatf("%s: mute %b fault %b while running", what, mute, fault));

      wait_update_done(what, status);
      sat_seen = sat_seen | (sat_want[f] != 4'h0);
      checks++;
      if ((status & 32'h1B) != 0 || status[ST_SAT] != sat_seen || !status[ST_LOCK] || status[ST_CLR]
          || status[ST_MBUSY] || !status[ST_OUT]) begin
        fail($sformatf("%s: STATUS 0x%08h, want OUT UPD LOCK%s and no error", what, status, sat_seen ? " SAT" : ""));
      end
      check(irq === (measure || sat_seen), $sformatf("%s: irq %b with IRQEN 0x%02h and STATUS 0x%08h", what, irq,
                                                     sticky_irq, status));
      spi_read(REG_FRAMES, frames_read);
      check_word({what, ": FRAMES"}, frames_read, f + 1);
      spi_read(REG_UCYCLES, ucycles);
      if (measure && measure_update) begin
        check(ucycles > 0 && ucycles <= latency && latency - ucycles <= 40,
              $sformatf("%s: UCYCLES %0d against %0d cycles from E(191) to irq", what, ucycles, latency));
        note($sformatf("%s: update done %0d cycles after E(191), UCYCLES %0d", what, latency, ucycles));
      end else if (measure) begin
        note($sformatf("%s: speaker words ready %0d cycles after E(191), UCYCLES %0d", what, latency, ucycles));
      end else begin
        check(ucycles > 0 && ucycles <= 20000, $sformatf("%s: UCYCLES %0d", what, ucycles));
      end

      if (measure) begin
        host_write(REG_STATUS, 32'h1 << ST_UPD | 32'h1 << ST_OUT);
        host_write(REG_IRQEN, 32'h1 << (measure_update ? ST_OUT : ST_UPD));
        check(irq === 1'b0, $sformatf("%s: irq still high after clearing UPD and OUT", what));
      end
    end

    if (measure) begin
      $display("FIGURE frames_start_ns %0d", longint'(start_ns));
      $display("FIGURE update_cycles %0d", update_max);
      $display("FIGURE output_latency_cycles %0d", output_max);
      check(update_max > 0 && update_max <= 20000, $sformatf("update takes %0d cycles, limit 20000", update_max));
      check(output_max > 0 && output_max <= 1500,
            $sformatf("speaker words ready %0d cycles after E(191), limit 1500", output_max));

      // readback while the frames go on; a read that meets an update waits for its end, so the
      // accesses are placed outside the update window to keep the run short
      errors_before = errors;
      quiet_from = 191 + int'(update_max / 56) + 4;
      for (int i = 0; i < 800; i++) begin
        if (hub_edge_bit >= 191 - 20 && hub_edge_bit < quiet_from) begin
          wait_edge(hub_edge_frame, quiet_from);
        end
        started = 0;
        for (int f = 0; f < total; f++) begin
          if (hub_e191_cycle.exists(index[f])) begin
            started = f + 1;
          end
        end
        check(started < total, $sformatf("%s: frames ran out during the readback", name));
        mem_expect_either(i < 288 ? 1 : 2, i < 288 ? i : i - 288, snapshot[800 * (started - 1) + i],
                          snapshot[800 * started + i],
                          (i < 288) ? $sformatf("%s coefficient W(%0d,%0d)", name, i / 72, i % 72)
                                    : $sformatf("%s lattice word %0d (w %0d, k %0d)", name, i - 288, (i - 288) / 72,
                                                (i - 288) % 72));
      end
      if (errors == errors_before) begin
        note($sformatf("%s: 288 coefficients and 512 lattice words read back during frames %0d to %0d and matched",
                       name, case_frame_count, started));
      end
      $display("FIGURE frames_end_ns %0d", longint'($realtime));
    end else begin
      wait_frame_done(index[total - 1]);
      case_final_readback(name, 1'b1, sample);
    end
    check(hub_word_errors == 0, $sformatf("%s: %0d frames with wrong speaker words", name, hub_word_errors));
  endtask

  task automatic run_workload();
    watchdog_ns = 40.0e6;
    run_case("workload", 1'b1, 80, 1'b0);
  endtask
