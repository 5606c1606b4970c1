  // edges from rst_n: reset synchronizer, start, ten operations a word, collar drain, result register
  localparam int BIST_EDGES = 2 + 1 + 10 * 512 + 5 + 1;

  // one memory test from a reset in bist mode, with its result
  task automatic bist_pass(input string what, input bit late_release, input bit want_fail, output longint cycles);
    longint      start;
    logic [31:0] want_status;

    rst_n = 1'b0;
    #(2000.0);
    check(bist_done === 1'b0 && bist_fail === 1'b0, {what, ": bist_done and bist_fail low in reset"});

    // release at a falling edge, or just after a rising edge, both far from the edge that samples it
    @(negedge clk);
    if (late_release) begin
      @(posedge clk);
      #(1.0);
    end
    rst_n = 1'b1;
    start = cycle;

    // March C- makes ten accesses to each of the 512 words
    while (bist_done !== 1'b1 && cycle - start < 8000) begin
      @(negedge clk);
      if (bist_done !== 1'b1 && bist_fail !== 1'b0) begin
        fail($sformatf("%s: bist_fail high %0d cycles after reset, before bist_done", what, cycle - start));
      end
      if (bist_done === 1'b1 && bist_fail !== want_fail) begin
        fail($sformatf("%s: bist_fail %b as bist_done rises, want %b", what, bist_fail, want_fail));
      end
      if (bist_done === 1'b1 && cycle - start < 5120) begin
        fail($sformatf("%s: bist_done after %0d cycles, fewer than ten per word", what, cycle - start));
      end
    end
    cycles = cycle - start;
    check(bist_done === 1'b1, $sformatf("%s: bist_done not seen within 8000 cycles", what));
    check(cycles < 6000, $sformatf("%s: BIST took %0d cycles, limit 5999", what, cycles));
    check(cycles == BIST_EDGES, $sformatf("%s: bist_done at the %0dth clk edge after rst_n, want the %0dth", what,
                                          cycles, BIST_EDGES));
    note($sformatf("%s: bist_done %0d cycles after rst_n, bist_fail %b", what, cycles, bist_fail));

    repeat (500) begin
      @(negedge clk);
      if (bist_done !== 1'b1 || bist_fail !== want_fail) begin
        fail($sformatf("%s: bist_done %b bist_fail %b after completion, want 1 %b", what, bist_done, bist_fail,
                       want_fail));
      end
    end

    // BDONE and BFAIL are live bits, so a write of ones leaves them
    want_status = '0;
    want_status[ST_BDONE] = 1'b1;
    want_status[ST_BFAIL] = want_fail;
    reg_expect(REG_STATUS, want_status, {what, ": STATUS"});
    spi_write(REG_STATUS, '1);
    reg_expect(REG_STATUS, want_status, {what, ": STATUS after a write of ones"});
    check(bist_done === 1'b1 && bist_fail === want_fail, {what, ": bist_done and bist_fail kept through the STATUS write"});

    reg_expect(REG_ID, ID_VALUE, {what, ": ID readable in bist mode"});
    check(tdm_dout === 1'b0 && irq === 1'b0 && fault === 1'b0, {what, ": tdm_dout, irq and fault low"});
  endtask

  task automatic run_bist();
    longint cycles;

    watchdog_ns = 2.0e6;
    test_mode = 1'b0;
    scan_en = 1'b1;

    for (int pass = 0; pass < 2; pass++) begin
      bist_pass($sformatf("bist pass %0d", pass), pass == 1, 1'b0, cycles);
      if (pass == 0) begin
        $display("FIGURE bist_cycles %0d", cycles);
      end
    end
  endtask

  // a stuck cell in a lane macro, then in the two-port macro, a coupling fault in a lane macro, then none
  task automatic run_bist_fault();
    longint cycles;

    watchdog_ns = 2.0e6;
    test_mode = 1'b0;
    scan_en = 1'b1;

    rnc_tb_fault::scope = "g_lane[1].u_lane.u_coef";
    rnc_tb_fault::word = 197;
    rnc_tb_fault::position = 13;
    rnc_tb_fault::value = 1'b1;
    bist_pass("lane 1 coefficient macro, word 197 bit 13 stuck at 1", 1'b0, 1'b1, cycles);

    rnc_tb_fault::scope = "u_lattice.u_state";
    rnc_tb_fault::word = 434;
    rnc_tb_fault::position = 30;
    rnc_tb_fault::value = 1'b0;
    bist_pass("lattice state macro, word 434 bit 30 stuck at 0", 1'b1, 1'b1, cycles);

    // March C- finds it only if its fourth element runs down the addresses, from the aggressor to the victim
    rnc_tb_fault::scope = "";
    rnc_tb_fault::coupling_scope = "g_lane[2].u_lane.u_hist";
    rnc_tb_fault::aggressor = 300;
    rnc_tb_fault::word = 100;
    rnc_tb_fault::position = 7;
    bist_pass("lane 2 history macro, bit 7 of word 300 rising sets bit 7 of word 100", 1'b0, 1'b1, cycles);

    // the fail flag must not outlive the next reset
    rnc_tb_fault::coupling_scope = "";
    bist_pass("no stuck cell", 1'b0, 1'b0, cycles);
  endtask
