  localparam real BCLK_PERIOD = 488.28;

  int      spi_base = 0;
  realtime last_release = 0.0;

  task automatic pulse_reset();
    rst_n = 1'b0;
    #(2000.0);
    rst_n = 1'b1;
    last_release = $realtime;
    spi_base = spi_transactions;
  endtask

  // frames until the port has locked again and processed one frame with the echo coefficients
  task automatic bring_up(input realtime released, input string what, output int processed);
    int   unlocked;
    logic [31:0] frames_read;
    wait_clear_done(what);
    load_echo();
    spi_write(REG_CTRL, CTRL_EN | 32'h60);
    frame_after(released + 4.0 * BCLK_PERIOD, unlocked);
    processed = unlocked + 1;
    note($sformatf("%s: released %0.1f ns before E(0) of frame %0d", what, hub_e0_time[unlocked] - released, unlocked));
    expect_words(unlocked, '0, {what, ": frame before the lock"});
    wait_edge(processed, 300);
    check(mute === 1'b0, {what, ": mute low once locked and enabled"});
    expect_words(processed, echo_of(processed), {what, ": first locked frame"});
    spi_read(REG_FRAMES, frames_read);
    check_word({what, ": FRAMES after the first locked frame"}, frames_read, 32'h1);
    status_expect((32'h1 << ST_LOCK) | (32'h1 << ST_OUT) | (32'h1 << ST_UPD), 32'h1B, {what, ": STATUS after the first locked frame"});
  endtask

  task automatic r1_first_access(input real half, input string label);
    logic [31:0] value;
    value = junk() & 32'h0F01FFFF;
    spi_half = half;
    spi_lead = 5.0;
    pulse_reset();
    spi_write(REG_MU0 + 7'd1, value);
    spi_lead = 0.0;
    reg_expect(REG_MU0 + 7'd1, value, {label, ": write in the first cycle after rst_n, read back"});
    reg_expect(REG_ID, ID_VALUE, {label, ": ID after the first write"});
    reg_expect(REG_MU0, 32'h0, {label, ": MU0 untouched"});
    spi_half = 50.0;
  endtask

  // rst_n released at every other bit position of a read of CTRL whose dummy and data bits are ones,
  // starting at 'first'
  task automatic r1_read_sweep(input int first, input real phase);
    logic [63:0] rx;
    logic [31:0] value;
    logic [31:0] status;
    real release_offset;
    for (int position = first; position <= 48; position += 2) begin
      release_offset = (position == 0) ? phase * spi_half : spi_half + (position - 1 + phase) * 2.0 * spi_half;
      fork
        begin
          #((release_offset < 2000.0) ? 2000.0 - release_offset : 0.0);
          spi_shift(48, {16'h0, 8'h81, 40'hFF_FFFF_FFFF}, rx);
        end
        begin
          #((release_offset > 2000.0) ? release_offset - 2000.0 : 0.0);
          rst_n = 1'b0;
          #(2000.0);
          rst_n = 1'b1;
        end
      join
      value = junk() & 32'h0F01FFFF;
      spi_write(REG_MU0 + 7'd3, value);
      reg_expect(REG_MU0 + 7'd3, value, $sformatf("rst_n released at bit %0d of a read: next write and read", position));
      reg_expect(REG_MU0, 32'h0, $sformatf("rst_n released at bit %0d of a read: MU0 untouched", position));
      spi_read(REG_STATUS, status);
      check((status & STICKY) == 0, $sformatf("rst_n released at bit %0d of a read: STATUS 0x%08h", position, status));
    end
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL after the read sweep");
    note($sformatf("rst_n released at bit positions %0d, %0d and on to 48 of a read, phase %0.2f", first, first + 2, phase));
  endtask

  // a read of ID at 1 MHz stops after its 17th bit, whose falling edge drives the second data bit, a one, on
  // spi_miso. rst_n falls 100 ns later with spi_csn still low, and the pin checks want spi_miso low.
  task automatic r1_read_cut();
    logic [63:0] rx;
    logic [31:0] value;
    spi_half = 500.0;
    fork
      spi_shift(17, {16'h0, 8'h80, 40'h0} >> 31, rx);
      begin
        #(34.0 * spi_half + 100.0);
        pulse_reset();
      end
    join
    spi_half = 50.0;
    check(rx[0] === 1'b0, "read cut by rst_n: first data bit of ID");
    value = junk() & 32'h0F01FFFF;
    spi_write(REG_MU0 + 7'd2, value);
    reg_expect(REG_MU0 + 7'd2, value, "read cut by rst_n: next write and read");
    note("rst_n while spi_miso is high in a read checked");
  endtask

  // spi_csn high ends any transaction; only a write's 32nd data bit commits it
  task automatic csn_checks();
    logic [63:0] rx;
    logic [31:0] base_value;
    logic [31:0] other;
    base_value = 32'h0301ABCD;
    spi_write(REG_MU0 + 7'd1, base_value);
    for (int bits = 1; bits < 40; bits++) begin
      other = junk() & 32'h0F01FFFF;
      spi_shift(bits, {24'h0, 8'h05, other} >> (40 - bits), rx);
      if (bits % 4 == 0 || bits > 30) begin
        reg_expect(REG_MU0 + 7'd1, base_value, $sformatf("write cut after %0d bits by spi_csn", bits));
      end
    end
    for (int bits = 1; bits < 48; bits += 5) begin
      spi_shift(bits, {16'h0, 8'h85, 40'hFF_FFFF_FFFF} >> (48 - bits), rx);
    end
    reg_expect(REG_MU0 + 7'd1, base_value, "MU1 after reads cut by spi_csn");
    other = 32'h0E00F0F0;
    spi_shift(41, {23'h0, 8'h05, other, 1'b1}, rx);
    reg_expect(REG_MU0 + 7'd1, other, "write with one bit beyond its data");
    spi_shift(60, {4'h0, 8'h85, 48'h0}, rx);
    reg_expect(REG_MU0 + 7'd1, other, "MU1 after a read held past its 48 bits");
    reg_expect(REG_ID, ID_VALUE, "ID after long transactions");
    note("spi_csn cuts at every write length and at read lengths checked");
  endtask

  // rst_n in mid-traffic from a random state, alone or together with a soft reset and a transfer
  task automatic traffic_reset(input int variant);
    int          processed;
    int          frame;
    logic [63:0] rx;
    logic [31:0] irqen_value;
    realtime     released;
    string       what;
    what = $sformatf("rst_n in traffic, variant %0d", variant);

    for (int s = 0; s < 4; s++) begin
      spi_write(REG_MU0 + 7'(s), junk());
    end
    spi_write(REG_MADDR, junk());
    spi_write(REG_MWDATA, junk());
    spi_write(REG_IRQEN, 32'h7F);
    spi_write(REG_MADDR, maddr_word(3, 1));
    spi_write(REG_MCTRL, 32'h1);
    check(irq === 1'b1, {what, ": irq high with MERR and every enable"});

    frame = hub_edge_frame + 1;
    wait_edge(frame, pick(20, 440));
    fork
      begin
        if (variant == 1) begin
          spi_shift(40, {24'h0, 8'h06, 32'h0F01_2345}, rx);
        end else begin
          spi_shift(40, {24'h0, 8'h01, 32'h0000_00FF}, rx);
          spi_shift(40, {24'h0, 8'h06, 32'h0F01_2345}, rx);
        end
      end
      begin
        if (variant == 1) begin
          #(100.0 * pick(2, 30));
        end else if (variant == 2) begin
          #(3950.0 + 8.68 * 12.0);
        end else begin
          #(3950.0 + 8.68 * pick(40, 400));
        end
        rst_n = 1'b0;
        #(2000.0);
        rst_n = 1'b1;
        released = $realtime;
        last_release = released;
        irqen_value = junk() & 32'h7F;
      end
    join
    spi_base = spi_transactions;
    spi_write(REG_IRQEN, irqen_value);
    reg_expect(REG_IRQEN, irqen_value, {what, ": IRQEN written right after rst_n"});
    reg_expect(REG_MU0 + 7'd2, 32'h0, {what, ": write cut by rst_n is ignored"});
    reg_expect(REG_CTRL, CTRL_RESET, {what, ": CTRL"});
    reg_expect(REG_MADDR, 32'h0, {what, ": MADDR"});
    reg_expect(REG_FRAMES, 32'h0, {what, ": FRAMES"});
    status_expect(32'h0, STICKY | (32'h1 << ST_LOCK), {what, ": STATUS after rst_n"});
    check(irq === 1'b0 && fault === 1'b0 && mute === 1'b1, {what, ": irq and fault low, mute high"});
    spi_write(REG_IRQEN, 32'h0);
    bring_up(released, what, processed);
  endtask

  // rst_n asserted at clk cycle 'offset' after the slot 0 handover of a running frame
  task automatic tdm_sweep_point(input int offset);
    int      frame;
    int      processed;
    realtime released;
    logic [31:0] status;
    string   what;
    what = $sformatf("rst_n at E(31) + %0d cycles", offset);
    frame = hub_edge_frame + 1;
    wait_edge(frame, 31);
    #(8.68 * offset + 1.0);
    pulse_reset();
    released = last_release;
    spi_read(REG_STATUS, status);
    check(status[ST_CLR] && !status[ST_LOCK], $sformatf("%s: STATUS 0x%08h after release", what, status));
    bring_up(released, what, processed);
  endtask

  // soft reset with the SPI transfer count and the update count at a chosen parity, then one write
  // right after the clear; 'landing' is the frame bit at which the soft reset's last bit goes
  task automatic soft_reset_point(input bit odd_transfers, input bit odd_updates, input int landing,
                                  input int delta, input string what);
    logic [31:0] frames_read;
    logic [31:0] status;
    logic [31:0] data;
    logic [63:0] rx;
    int          frame;
    real         distance;
    realtime     last_bit;
    realtime     target;

    // update count parity, counting an update that starts before the soft reset lands
    frame = hub_edge_frame + 1;
    wait_edge(frame, 0);
    spi_read(REG_FRAMES, frames_read);
    target = hub_e0_time[frame] + BCLK_PERIOD * (landing + 512 * (landing < 48)) + 8.68 * delta;
    if ((frames_read[0] ^ (landing < 48) ^ (landing > 191)) != odd_updates) begin
      target += 512.0 * BCLK_PERIOD;
    end
    frame += int'((target - hub_e0_time[frame]) / (512.0 * BCLK_PERIOD));
    // transfer count parity since rst_n, counting the soft reset write itself
    if (((spi_transactions - spi_base + 1) % 2 == 1) != odd_transfers) begin
      spi_read(REG_ID, data);
    end

    // last bit of the soft reset write at E(landing) + delta cycles
    wait_until(target - spi_half * 79.0, {what, ": soft reset write"});
    spi_shift(40, {24'h0, 8'h01, 32'h0000_0008}, rx);
    last_bit = $realtime - 2.0 * spi_half - spi_gap;
    checks++;
    if (last_bit - target > 0.01 || target - last_bit > 0.01) begin
      fail($sformatf("%s: soft reset last bit at %0.1f ns, planned %0.1f ns", what, last_bit, target));
    end

    // the write lands after the clear, whenever within its 10 cycles the soft reset was applied
    wait_until(last_bit + 8.68 * 540.0 - spi_half * 79.0, {what, ": write after the clear"});
    spi_write(REG_CTRL, CTRL_EN | 32'h60);
    reg_expect(REG_CTRL, CTRL_EN | 32'h60, {what, ": write after the clear applied once, no second soft reset"});
    spi_read(REG_STATUS, status);
    // the slot 0 word reaches the core a few cycles after E(31); inside the reset or the clear it is dropped
    distance = (landing - 31) * 56.25 + delta;
    if (distance <= -11.0 && distance >= -500.0) begin
      check(status[ST_DROP] === 1'b1, $sformatf("%s: STATUS 0x%08h, want DROP for a word in the clear", what, status));
      spi_write(REG_IRQEN, 32'h1 << ST_DROP);
      check(irq === 1'b1, {what, ": irq high with DROP enabled"});
      spi_write(REG_IRQEN, 32'h0);
    end else if (distance >= 9.0) begin
      check(status[ST_DROP] === 1'b0, $sformatf("%s: STATUS 0x%08h, no word in the clear", what, status));
    end
    check(!status[ST_CLR] && status[ST_LOCK] && !status[ST_OVR] && !status[ST_SYNC],
          $sformatf("%s: STATUS 0x%08h after the clear", what, status));
    reg_expect(REG_FRAMES, 32'h0, {what, ": FRAMES restarts at zero"});
    spi_write(REG_STATUS, STICKY);
    check(irq === 1'b0, {what, ": irq low"});
    load_echo();

    // the next frame is processed, so its words are new and differ from the old ones
    wait_edge(frame + 1, 260);
    check(mute === 1'b0, {what, ": mute low in the next frame"});
    expect_words(frame + 1, echo_of(frame + 1), {what, ": new speaker words in the next frame"});
    reg_expect(REG_FRAMES, 32'h1, {what, ": one update after the soft reset"});
  endtask

  // soft reset whose clear meets the last bit of slot 'slot' in the first frame after a gap in tdm_fsync. The
  // port is not locked to that frame, so it hands no word to the core and STATUS.DROP stays clear.
  task automatic unlocked_clear(input int slot);
    int          frame;
    logic [63:0] rx;
    logic [31:0] status;
    string       what;
    what = $sformatf("soft reset over slot %0d before the lock", slot);

    hub_auto = 1'b0;
    wait_frame_done(hub_started - 1);
    #(4.0 * bclk_half);
    spi_read(REG_STATUS, status);
    check(status[ST_SYNC] && !status[ST_LOCK], $sformatf("%s: STATUS 0x%08h, want SYNC without LOCK", what, status));

    hub_auto = 1'b1;
    frame_after($realtime, frame);
    wait_until(hub_e0_time[frame] + BCLK_PERIOD * (32 * slot + 27) - spi_half * 79.0, {what, ": soft reset write"});
    spi_shift(40, {24'h0, 8'h01, 32'h0000_0008}, rx);
    wait_clear_done(what);
    spi_read(REG_STATUS, status);
    check(!status[ST_DROP] && !status[ST_CLR], $sformatf("%s: STATUS 0x%08h, want no DROP", what, status));

    wait_edge(frame + 1, 8);
    spi_read(REG_STATUS, status);
    check(status[ST_LOCK] && !status[ST_DROP], $sformatf("%s: STATUS 0x%08h once the lock is confirmed", what, status));
  endtask

  task automatic run_resets();
    longint latency;

    watchdog_ns = 40.0e6;
    hub_auto = 1'b1;
    #(2000.0);
    rst_n = 1'b1;
    last_release = $realtime;

    // first access after rst_n, fast and slow
    r1_first_access(50.0, "R1 at 10 MHz");
    r1_first_access(500.0, "R1 at 1 MHz");
    r1_first_access(50.0, "R1 at 10 MHz again");
    r1_read_sweep(run_seed % 2 == 1 ? 0 : 1, 0.25);
    r1_read_sweep(run_seed % 2 == 1 ? 1 : 0, 0.75);
    r1_read_cut();
    csn_checks();

    // rst_n in the cycles of the slot 0 word crossing, even cycles on odd seeds and odd ones on even seeds
    for (int point = 0; point < 3; point++) begin
      tdm_sweep_point(2 * point + ((run_seed % 2 == 1) ? 0 : 1));
    end

    traffic_reset(1 + (run_seed - 1) % 3);
    traffic_reset(1 + run_seed % 3);

    // soft reset with every parity of transfers and updates, with and without a dropped word
    soft_reset_point(1'b0, 1'b0, 27, 0, "soft reset, even transfers, even updates, word in the clear");
    soft_reset_point(1'b1, 1'b0, 210, 0, "soft reset, odd transfers, even updates, mid-update");
    soft_reset_point(1'b0, 1'b1, 210, 0, "soft reset, even transfers, odd updates, mid-update");
    soft_reset_point(1'b1, 1'b1, 27, 0, "soft reset, odd transfers, odd updates, word in the clear");

    // soft reset just after the slot 2 word: the next frame must start again at slot 0
    soft_reset_point(1'b1, 1'b0, 95, (run_seed % 2 == 1) ? 8 : 20, "soft reset just after the slot 2 word");

    // soft reset landing cycle by cycle around the slot 0 handover and the speaker word handover,
    // interleaved between the seeds
    for (int point = 0; point < 3; point++) begin
      int delta;
      delta = -14 + 10 * point + ((run_seed % 2 == 1) ? 0 : 5);
      soft_reset_point(1'(point), 1'(point / 2), 31, delta, $sformatf("soft reset at E(31) + %0d cycles", delta));
    end
    wait_edge(hub_edge_frame + 1, 0);
    spi_write(REG_IRQEN, 32'h1 << ST_OUT);
    spi_write(REG_STATUS, STICKY);
    irq_latency(hub_edge_frame, "speaker word handover", latency);
    spi_write(REG_IRQEN, 32'h0);
    for (int point = 0; point < 2; point++) begin
      int delta;
      delta = int'(latency) - 900 + ((run_seed % 2 == 1) ? -4 + 6 * point : -1 + 6 * point);
      soft_reset_point(1'(point), 1'b1, 191 + 16, delta,
                       $sformatf("soft reset %0d cycles from the speaker word handover", delta + 900 - int'(latency)));
    end

    // slot 0 on odd seeds, slot 5 on even ones
    unlocked_clear((run_seed % 2 == 1) ? 0 : 5);
  endtask
