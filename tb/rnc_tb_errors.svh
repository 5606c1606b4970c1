  // a frame's words once it has ended, and the update count then
  task automatic frames_expect(input logic [31:0] want, input string what);
    reg_expect(REG_FRAMES, want, {what, ": FRAMES"});
  endtask

  // late in the current frame, after its update: read FRAMES and return the index of the next frame
  task automatic settle(output logic [31:0] frames_read, output int next);
    int current;
    current = hub_edge_frame;
    if (hub_edge_bit > 420) begin
      current++;
    end
    wait_edge(current, 340);
    spi_read(REG_FRAMES, frames_read);
    next = current + 1;
  endtask

  task automatic sync_checks(input int lost, input int relocked, input logic [31:0] frames_before, input string what);
    logic [31:0] status;
    wait_edge(lost, 20);
    check(fault === 1'b1 && irq === 1'b1 && mute === 1'b1,
          $sformatf("%s: fault %b irq %b mute %b after the lock is lost", what, fault, irq, mute));
    spi_read(REG_STATUS, status);
    check(status[ST_SYNC] && !status[ST_LOCK] && !status[ST_OVR],
          $sformatf("%s: STATUS 0x%08h, want SYNC without LOCK", what, status));
    expect_words(lost, '0, {what, ": words after the lock is lost"});
    expect_words(relocked - 1, '0, {what, ": words of the first frame seen again"});

    // the frame that confirms the lock is processed, muted while SYNC stays set
    wait_edge(relocked, 400);
    spi_read(REG_STATUS, status);
    check(status[ST_SYNC] && status[ST_LOCK] && !status[ST_RUN] && status[ST_UPD],
          $sformatf("%s: STATUS 0x%08h, want SYNC LOCK UPD after relocking", what, status));
    frames_expect(frames_before + 1, {what, " after relocking"});
    expect_words(relocked, '0, {what, ": words while SYNC is set"});
    spi_write(REG_STATUS, STICKY);
    check(fault === 1'b0 && irq === 1'b0 && mute === 1'b0,
          $sformatf("%s: fault %b irq %b mute %b after clearing SYNC", what, fault, irq, mute));
    expect_words(relocked + 1, echo_of(relocked + 1), {what, ": echo once SYNC is cleared"});
  endtask

  task automatic run_errors();
    int          processed;
    int          frame;
    logic [31:0] frames_before;
    logic [31:0] status;
    frame_t      special;
    real         nominal;

    watchdog_ns = 40.0e6;
    run_case("saturation", 1'b0, 0, 1'b0);

    // echo coefficients, frames from the hub without pause
    hub_auto = 1'b1;
    pulse_reset();
    bring_up(last_release, "errors bring-up", processed);
    spi_write(REG_IRQEN, (32'h1 << ST_OVR) | (32'h1 << ST_SYNC));
    spi_write(REG_STATUS, STICKY);

    // frame complete with CTRL.EN clear: dropped without a flag
    settle(frames_before, frame);
    spi_write(REG_STATUS, STICKY);
    wait_edge(frame, 2);
    spi_write(REG_CTRL, 32'h60);
    wait_edge(frame, 300);
    check(mute === 1'b1 && fault === 1'b0, "EN clear: mute high, fault low");
    wait_edge(frame, 400);
    spi_write(REG_CTRL, 32'h61);
    expect_words(frame, '0, "EN clear: words");
    frames_expect(frames_before, "EN clear");
    status_expect(32'h0, 32'h1B | (32'h1 << ST_UPD), "EN clear: no update and no flag");
    expect_words(frame + 1, echo_of(frame + 1), "EN set again: echo");

    // CTRL.MUTE: updates go on, words are zero
    settle(frames_before, frame);
    wait_edge(frame, 2);
    spi_write(REG_CTRL, 32'h65);
    wait_edge(frame, 300);
    check(mute === 1'b1 && fault === 1'b0 && irq === 1'b0, "CTRL.MUTE: mute high, fault and irq low");
    wait_edge(frame, 400);
    spi_write(REG_CTRL, 32'h61);
    expect_words(frame, '0, "CTRL.MUTE: words");
    frames_expect(frames_before + 1, "CTRL.MUTE");
    expect_words(frame + 1, echo_of(frame + 1), "CTRL.MUTE cleared: echo");

    // tdm_fsync missing at an expected E(0)
    special = tb_frame::random_frame();
    special.fsync = '0;
    settle(frames_before, frame);
    check(push_frame(special) == frame, "missing tdm_fsync: frame index");
    sync_checks(frame, frame + 2, frames_before, "missing tdm_fsync");

    // tdm_fsync early: a frame of 300 bits, processed, then the lock is lost at the next fsync while
    // the port still sends the rest of its outgoing frame
    special = tb_frame::random_frame();
    special.length = 300;
    special.free = 1'b1;
    settle(frames_before, frame);
    check(push_frame(special) == frame, "early tdm_fsync: frame index");
    special = tb_frame::random_frame();
    special.free = 1'b1;
    void'(push_frame(special));
    sync_checks(frame + 1, frame + 2, frames_before + 1, "early tdm_fsync");

    // a second tdm_fsync inside a frame, after slots 0 to 2 have gone
    special = tb_frame::random_frame();
    special.fsync[100] = 1'b1;
    settle(frames_before, frame);
    check(push_frame(special) == frame, "tdm_fsync at E(100): frame index");
    wait_edge(frame, 110);
    check(fault === 1'b1 && mute === 1'b1, "tdm_fsync at E(100): fault and mute high");
    sync_checks(frame, frame + 2, frames_before, "tdm_fsync at E(100)");

    // frame overrun: the core clock slows by eight during one update, so the next frame completes
    // while it runs. adaptation is on for that update, because without it an update lasts about
    // 900 cycles, which is over before the next frame even at an eighth of the clock
    nominal = clk_period;
    settle(frames_before, frame);
    spi_write(REG_CTRL, 32'h63);
    wait_edge(frame, 185);
    clk_period = nominal * 8.0;
    wait_edge(frame + 1, 191);
    repeat (40) @(posedge clk);
    note($sformatf("overrun: slow clock from E(185), %0d cycles in the second frame's E(191)", cycle - hub_e191_cycle[frame]));
    check(fault === 1'b1 && irq === 1'b1, $sformatf("overrun: fault %b irq %b after the second frame", fault, irq));
    spi_read(REG_STATUS, status);
    note($sformatf("overrun: STATUS 0x%08h with the slow clock", status));
    clk_period = nominal;
    wait_update_done("overrun", status);
    spi_write(REG_CTRL, 32'h61);
    check(status[ST_OVR] && !status[ST_SYNC] && status[ST_LOCK] && !status[ST_DROP],
          $sformatf("overrun: STATUS 0x%08h, want OVR LOCK", status));
    frames_expect(frames_before + 1, "overrun, the dropped frame not counted");
    check(mute === 1'b1 && fault === 1'b1, "overrun: mute and fault stay high");
    expect_words(frame + 1, '0, "overrun: words muted");
    wait_edge(frame + 2, 5);
    spi_write(REG_STATUS, 32'h1 << ST_OVR);
    check(fault === 1'b0 && irq === 1'b0 && mute === 1'b0,
          $sformatf("overrun cleared: fault %b irq %b mute %b", fault, irq, mute));
    expect_words(frame + 2, echo_of(frame + 2), "overrun cleared: echo");
    frames_expect(frames_before + 2, "overrun cleared");
    status_expect(32'h0, 32'h1B, "overrun cleared: STATUS");
  endtask
