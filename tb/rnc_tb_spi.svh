  function automatic logic [31:0] reset_value(input int address);
    case (address)
      0: return ID_VALUE;
      1: return CTRL_RESET;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] write_mask(input int address);
    case (address)
      1: return 32'h000000F7;
      3: return 32'h0000007F;
      4, 5, 6, 7: return 32'h0F01FFFF;
      8: return 32'h000031FF;
      9: return 32'hFFFFFFFF;
      default: return 32'h0;
    endcase
  endfunction

  // first transaction at the release of rst_n, which comes after exactly the minimum length
  task automatic release_and_read(input logic [6:0] address, output logic [31:0] data);
    rst_n = 1'b0;
    #(2000.0);
    rst_n = 1'b1;
    spi_read(address, data);
  endtask

  task automatic spi_register_checks();
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] written[16];
    logic [31:0] patterns[5];
    logic [6:0]  stray[11];

    // reset values of every address, unlisted ones included
    for (int address = 0; address < 128; address++) begin
      reg_expect(7'(address), reset_value(address), $sformatf("reset value of register 0x%02h", address));
    end
    note("reset values of all 128 addresses checked");

    // read-write bits
    patterns[0] = 32'hFFFFFFFF;
    patterns[1] = 32'h00000000;
    patterns[2] = 32'hA5A5A5A5;
    patterns[3] = 32'h5A5A5A5A;
    patterns[4] = junk();
    for (int address = 1; address <= 9; address++) begin
      if (address == 2) begin
        continue;
      end
      mask = write_mask(address);
      for (int p = 0; p < 5; p++) begin
        value = patterns[p];
        if (address == 1) begin
          value[3] = 1'b0;
        end
        spi_write(7'(address), value);
        reg_expect(7'(address), value & mask, $sformatf("register 0x%02h after writing 0x%08h", address, value));
      end
    end

    // read-only registers ignore writes, MCTRL without go does nothing
    foreach (patterns[p]) begin
      spi_write(REG_ID, patterns[p]);
      spi_write(REG_MRDATA, patterns[p]);
      spi_write(REG_FRAMES, patterns[p]);
      spi_write(REG_UCYCLES, patterns[p]);
      spi_write(REG_MCTRL, patterns[p] & 32'hFFFFFFFE);
    end
    reg_expect(REG_ID, ID_VALUE, "ID after writes");
    reg_expect(REG_MRDATA, 32'h0, "MRDATA after writes");
    reg_expect(REG_FRAMES, 32'h0, "FRAMES after writes");
    reg_expect(REG_UCYCLES, 32'h0, "UCYCLES after writes");
    reg_expect(REG_MCTRL, 32'h0, "MCTRL after writes without go");
    status_expect(32'h0, STICKY, "STATUS after writes without go");

    // distinct values everywhere, then writes to unlisted and mirrored addresses
    for (int address = 1; address <= 9; address++) begin
      written[address] = 32'h0;
      if (address == 2) begin
        continue;
      end
      value = junk();
      if (address == 1) begin
        value[3] = 1'b0;
      end
      spi_write(7'(address), value);
      written[address] = value & write_mask(address);
    end
    stray[0] = 7'h0E;
    stray[1] = 7'h0F;
    stray[2] = 7'h10;
    stray[3] = 7'h1F;
    stray[4] = 7'h20;
    stray[5] = 7'h41;
    stray[6] = 7'h43;
    stray[7] = 7'h44;
    stray[8] = 7'h48;
    stray[9] = 7'h49;
    stray[10] = 7'h7F;
    foreach (stray[i]) begin
      spi_write(stray[i], (stray[i] == 7'h41) ? 32'hFFFFFFF7 : 32'hFFFFFFFF);
    end
    for (int address = 0; address < 128; address++) begin
      if (address >= 1 && address <= 9 && address != 2) begin
        reg_expect(7'(address), written[address], $sformatf("register 0x%02h holds its own value", address));
      end else if (address != 2) begin
        reg_expect(7'(address), reset_value(address), $sformatf("register 0x%02h after stray writes", address));
      end
    end
    note("read-write bits, read-only registers and unlisted addresses checked");
  endtask

  task automatic spi_irq_checks();
    spi_write(REG_IRQEN, 32'h0);
    spi_write(REG_STATUS, 32'hFFFFFFFF);
    status_expect(32'h0, STICKY, "STATUS before the refused request");

    // a refused request raises MERR, and irq follows each enable
    spi_write(REG_MADDR, maddr_word(3, 0));
    spi_write(REG_MCTRL, 32'h1);
    status_expect(32'h1 << ST_MERR, STICKY & ~(32'h1 << ST_MERR), "STATUS after go in space 3");
    check(irq === 1'b0, "irq low with IRQEN clear");
    for (int b = 0; b < 7; b++) begin
      spi_write(REG_IRQEN, 32'h1 << b);
      check(irq === (b == ST_MERR), $sformatf("irq %b with IRQEN bit %0d and STATUS.MERR set", irq, b));
    end
    spi_write(REG_IRQEN, 32'h7F);
    check(irq === 1'b1, "irq high with every enable set");
    spi_write(REG_IRQEN, 32'h6F);
    check(irq === 1'b0, "irq low with every enable except MERR");

    // write one to clear, and only the bits written
    spi_write(REG_IRQEN, 32'h1 << ST_MERR);
    spi_write(REG_STATUS, 32'hFFFFFFFF & ~(32'h1 << ST_MERR));
    status_expect(32'h1 << ST_MERR, 32'h0, "MERR after clearing the other bits");
    check(irq === 1'b1, "irq stays high while MERR is set");
    spi_write(REG_STATUS, 32'h0);
    status_expect(32'h1 << ST_MERR, 32'h0, "MERR after writing zero to STATUS");
    spi_write(REG_STATUS, 32'h1 << ST_MERR);
    status_expect(32'h0, STICKY, "STATUS after clearing MERR");
    check(irq === 1'b0, "irq low after clearing MERR");
    check(fault === 1'b0, "fault low without OVR or SYNC");
    check(mute === 1'b1, "mute high while the TDM port is unlocked");
    note("irq enables and write-one-to-clear checked with MERR");
  endtask

  // a refused request sets MERR, leaves MRDATA alone and clears again
  task automatic expect_refused(input int space, input int index, input bit write, input logic [31:0] mrdata);
    string what;
    what = $sformatf("%s of space %0d index %0d", write ? "write" : "read", space, index);
    spi_write(REG_MADDR, maddr_word(space, index));
    spi_write(REG_MWDATA, junk());
    spi_write(REG_MCTRL, write ? 32'h3 : 32'h1);
    status_expect(32'h1 << ST_MERR, 32'h0, {what, " refused"});
    reg_expect(REG_MRDATA, mrdata, {what, ": MRDATA keeps the last completed read"});
    spi_write(REG_STATUS, 32'h1 << ST_MERR);
  endtask

  function automatic logic [31:0] clear_word(input int index);
    if (index >= 504) begin
      return 32'h0;
    end
    case (index / 72)
      2, 3: return 32'h1;
      5: return GAMMA_ONE;
      default: return 32'h0;
    endcase
  endfunction

  int tap_list[15] = '{0, 1, 19, 20, 79, 80, 159, 160, 239, 240, 318, 319, 0, 0, 0};
  int coef_list[21] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 71, 72, 143, 144, 215, 216, 286, 287, 0, 0, 0};

  task automatic spi_memory_checks();
    logic [31:0] tap_value[15];
    logic [31:0] coef_value[21];
    logic [31:0] data;
    int          k_list[6];

    for (int i = 12; i < 15; i++) begin
      tap_list[i] = pick(0, 319);
    end
    for (int i = 18; i < 21; i++) begin
      coef_list[i] = pick(10, 287);
    end

    // taps are broadcast and read from lane 0, coefficients go to their own lane
    foreach (tap_list[i]) begin
      tap_value[i] = junk();
      host_mem_write(maddr_word(0, tap_list[i]), tap_value[i]);
    end
    foreach (coef_list[i]) begin
      coef_value[i] = junk();
      host_mem_write(maddr_word(1, coef_list[i]), coef_value[i]);
    end
    // later entries win where a random index repeats
    foreach (tap_list[i]) begin
      for (int later = i + 1; later < 15; later++) begin
        if (tap_list[later] == tap_list[i]) begin
          tap_value[i] = tap_value[later];
        end
      end
    end
    foreach (coef_list[i]) begin
      for (int later = i + 1; later < 21; later++) begin
        if (coef_list[later] == coef_list[i]) begin
          coef_value[i] = coef_value[later];
        end
      end
    end
    mem_read(0, tap_list[0], data);
    check_word("tap 0 read with busy polling", data, tap_value[0]);
    foreach (tap_list[i]) begin
      mem_expect(0, tap_list[i], tap_value[i], $sformatf("tap %0d", tap_list[i]));
    end
    foreach (coef_list[i]) begin
      mem_expect(1, coef_list[i], coef_value[i], $sformatf("coefficient %0d", coef_list[i]));
    end

    // refused requests
    spi_read(REG_MRDATA, data);
    expect_refused(0, 320, 1'b1, data);
    expect_refused(0, 511, 1'b0, data);
    expect_refused(1, 288, 1'b1, data);
    expect_refused(1, 300, 1'b0, data);
    expect_refused(1, 511, 1'b1, data);
    expect_refused(3, 0, 1'b0, data);
    expect_refused(3, 5, 1'b1, data);
    mem_read(2, 150, data);
    check_word("lattice word 150 after the clear", data, 32'h1);
    expect_refused(2, 150, 1'b1, data);
    expect_refused(2, 0, 1'b1, data);
    mem_expect(2, 150, 32'h1, "lattice word 150 after a refused write");
    mem_expect(2, 0, 32'h0, "lattice word 0 after a refused write");

    // nothing moved
    foreach (tap_list[i]) begin
      mem_expect(0, tap_list[i], tap_value[i], $sformatf("tap %0d after refused requests", tap_list[i]));
    end
    foreach (coef_list[i]) begin
      mem_expect(1, coef_list[i], coef_value[i], $sformatf("coefficient %0d after refused requests", coef_list[i]));
    end

    // lattice state after the clear
    k_list = '{0, 1, 11, 12, 35, 71};
    for (int w = 0; w < 7; w++) begin
      foreach (k_list[i]) begin
        mem_expect(2, 72 * w + k_list[i], clear_word(72 * w + k_list[i]),
                   $sformatf("cleared lattice word w %0d k %0d", w, k_list[i]));
      end
    end
    mem_expect(2, 503, clear_word(503), "cleared lattice word 503");
    mem_expect(2, 504, 32'h0, "lattice word 504");
    mem_expect(2, 511, 32'h0, "lattice word 511");
    note("memory spaces, broadcast taps and refused requests checked");
  endtask

  task automatic spi_soft_reset_checks();
    logic [31:0] status;

    // SRST with every other CTRL bit: the soft reset wins
    spi_write(REG_IRQEN, 32'h7F);
    spi_write(REG_MU0, 32'h0F01FFFF);
    spi_write(REG_MWDATA, 32'h12345678);
    spi_write(REG_CTRL, 32'hFFFFFFFF);
    spi_read(REG_STATUS, status);
    check(status[ST_CLR] === 1'b1, $sformatf("STATUS.CLR set right after the soft reset, STATUS 0x%08h", status));
    check(mute === 1'b1, "mute high during the memory clear");
    check(irq === 1'b0, "irq low after the soft reset");
    wait_clear_done("soft reset");
    for (int address = 0; address < 14; address++) begin
      reg_expect(7'(address), reset_value(address), $sformatf("register 0x%02h after the soft reset", address));
    end
    foreach (tap_list[i]) begin
      if (i < 4) begin
        mem_expect(0, tap_list[i], 32'h0, $sformatf("tap %0d cleared by the soft reset", tap_list[i]));
      end
    end
    foreach (coef_list[i]) begin
      if (i < 4) begin
        mem_expect(1, coef_list[i], 32'h0, $sformatf("coefficient %0d cleared by the soft reset", coef_list[i]));
      end
    end
    note("soft reset with every CTRL bit checked");
  endtask

  // model the frame, queue it with its expected words, return the hub index
  function automatic int model_push(input frame_t frame);
    logic [3:0][23:0] words;
    model.frame(tb_frame::make_refs(frame), tb_frame::make_mics(frame), int'(ctrl_shadow[7:4]), ctrl_shadow[1], words);
    return push_frame(tb_frame::expect_frame(frame, words));
  endfunction

  task automatic spi_frame_checks();
    int          tap_index[8] = '{0, 80, 1, 180, 279, 125, 62, 319};
    int          coef_index[24];
    int          index[4];
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] host_value;
    longint      latency;
    int          k_list[5] = '{0, 11, 17, 40, 71};

    model.clear();
    coef_index = '{0, 1, 2, 3, 4, 71, 77, 78, 79, 84, 85, 142, 152, 153, 154, 155, 158, 159, 232, 233, 234, 235, 236, 237};

    foreach (tap_index[i]) begin
      host_mem_write(maddr_word(0, tap_index[i]), 32'(signed'(junk()) >>> 1));
    end
    foreach (coef_index[i]) begin
      host_mem_write(maddr_word(1, coef_index[i]), 32'(signed'(junk()) >>> 2));
    end
    for (int s = 0; s < 4; s++) begin
      host_write(7'(REG_MU0 + s), junk() & 32'h0F01FFFF);
    end
    host_write(REG_IRQEN, 32'h1 << ST_OUT);
    host_write(REG_CTRL, 32'h63);
    check(mute === 1'b1, "mute high before the port locks");

    void'(push_frame(tb_frame::expect_frame(tb_frame::make_frame('0, '0), '0)));
    index[0] = model_push(tb_frame::random_frame());
    for (int f = 0; f < 4; f++) begin
      string what;
      what = $sformatf("spi frame %0d", f);

      if (f == 1 || f == 2) begin
        host_value = junk();
        wait_edge(index[f], 150);
        spi_write(REG_MADDR, maddr_word(1, f == 1 ? 72 + 5 : 72 + 9));
        spi_write(REG_MWDATA, host_value);
        wait_edge(index[f], 186);
        spi_write(REG_MCTRL, f == 1 ? 32'h3 : 32'h1);
        status_read(status);
        checks++;
        if (!status[ST_RUN] || !status[ST_MBUSY]) begin
          fail($sformatf("%s: memory %s during the update, STATUS 0x%08h, want RUN and MBUSY", what,
                         f == 1 ? "write" : "read", status));
        end
        reg_expect(REG_MCTRL, 32'h1, {what, ": MCTRL.busy while the access waits"});
        if (f == 1) begin
          spi_write(REG_MCTRL, 32'h1);
          status_read(status);
          checks++;
          if (!status[ST_MERR] || !status[ST_MBUSY] || !status[ST_RUN]) begin
            fail($sformatf("%s: go while busy, STATUS 0x%08h, want MERR MBUSY RUN", what, status));
          end
          model.coef[72 + 5] = host_value;
        end
      end

      if (f < 3) begin
        index[f + 1] = model_push(tb_frame::random_frame());
      end

      irq_latency(index[f], what, latency);
      wait_update_done(what, status);
      checks++;
      if (status[ST_SAT] !== model.sat_at(f) || !status[ST_OUT] || !status[ST_LOCK] || status[ST_OVR]
          || status[ST_SYNC] || status[ST_DROP] || status[ST_MERR] !== (f == 1)) begin
        fail($sformatf("%s: STATUS 0x%08h", what, status));
      end
      check(mute === 1'b0, {what, ": mute low while locked and enabled"});
      reg_expect(REG_FRAMES, f + 1, {what, ": FRAMES"});
      if (f == 1) begin
        mem_expect(1, 72 + 5, host_value, {what, ": host write during the update stands"});
      end
      if (f == 2) begin
        wait_mem_idle(what);
        reg_expect(REG_MRDATA, model.coef[72 + 9], {what, ": read during the update returns the word after it"});
      end
      spi_write(REG_STATUS, STICKY);
      check(irq === 1'b0, {what, ": irq low after clearing STATUS"});
    end
    wait_frame_done(index[3]);

    foreach (coef_index[i]) begin
      mem_expect(1, coef_index[i], model.coef[coef_index[i]], $sformatf("adapted coefficient %0d", coef_index[i]));
    end
    mem_expect(1, 72 + 5, model.coef[72 + 5], "coefficient 77 one update after the host write");
    for (int w = 0; w < 7; w++) begin
      foreach (k_list[i]) begin
        mem_expect(2, 72 * w + k_list[i], model.lattice[72 * w + k_list[i]],
                   $sformatf("lattice word w %0d k %0d after 4 updates", w, k_list[i]));
      end
    end
    note("frames with adaptation, host accesses during updates and busy refusal checked");
  endtask

  // four updates leave backward errors in the histories, which the clear of the next soft reset must remove
  // before the adapting frames. The hub then stops, so the port unlocks.
  task automatic spi_history_fill();
    int          index;
    logic [31:0] status;

    spi_write(REG_CTRL, CTRL_EN | CTRL_RESET);
    void'(push_frame(tb_frame::blank_frame()));
    for (int f = 0; f < 4; f++) begin
      index = push_frame(tb_frame::random_frame());
    end
    wait_frame_done(index);
    reg_expect(REG_FRAMES, 32'h4, "FRAMES after the updates ahead of the soft reset");
    #(4.0 * bclk_half);
    spi_read(REG_STATUS, status);
    check(status[ST_SYNC] && !status[ST_LOCK], $sformatf("STATUS 0x%08h once the hub stops, want SYNC without LOCK",
                                                         status));
  endtask

  task automatic run_spi();
    logic [31:0] data;

    watchdog_ns = 20.0e6;
    #(2000.0);
    rst_n = 1'b1;
    spi_read(REG_STATUS, data);
    check_word("STATUS in the first transaction after rst_n", data, 32'h1 << ST_CLR);
    wait_clear_done("first reset");
    spi_register_checks();

    // go during the memory clear is refused, a register write is accepted
    rst_n = 1'b0;
    #(2000.0);
    rst_n = 1'b1;
    spi_write(REG_MCTRL, 32'h1);
    status_expect(32'h1 << ST_MERR, 32'h0, "go during the memory clear");
    reg_expect(REG_MRDATA, 32'h0, "MRDATA after a refused read");
    rst_n = 1'b0;
    #(2000.0);
    rst_n = 1'b1;
    spi_write(REG_MU0 + 7'd2, 32'h0A01F00D);
    reg_expect(REG_MU0 + 7'd2, 32'h0A01F00D, "MU2 written during the memory clear");
    status_expect(32'h0, STICKY, "STATUS after rst_n");

    spi_irq_checks();
    spi_memory_checks();
    spi_history_fill();
    spi_soft_reset_checks();
    spi_frame_checks();
  endtask
