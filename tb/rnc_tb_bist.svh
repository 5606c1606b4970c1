  // edges from rst_n: reset synchronizer, start, ten operations a word, collar drain, result register
  localparam int BIST_EDGES = 2 + 1 + 10 * 512 + 5 + 1;

  task automatic run_bist();
    longint      start;
    longint      cycles;
    logic [31:0] status;

    watchdog_ns = 2.0e6;
    test_mode = 1'b0;
    scan_en = 1'b1;

    for (int pass = 0; pass < 2; pass++) begin
      string what;
      what = $sformatf("bist pass %0d", pass);
      rst_n = 1'b0;
      #(2000.0);
      check(bist_done === 1'b0 && bist_fail === 1'b0, {what, ": bist_done and bist_fail low in reset"});

      // release at a falling edge, then just after a rising edge, both far from the edge that samples it
      @(negedge clk);
      if (pass == 1) begin
        @(posedge clk);
        #(1.0);
      end
      rst_n = 1'b1;
      start = cycle;

      // March C- makes ten accesses to each of the 512 words
      while (bist_done !== 1'b1 && cycle - start < 8000) begin
        @(negedge clk);
        if (bist_fail !== 1'b0) begin
          fail($sformatf("%s: bist_fail high %0d cycles after reset", what, cycle - start));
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
      if (pass == 0) begin
        $display("FIGURE bist_cycles %0d", cycles);
      end
      note($sformatf("%s: bist_done %0d cycles after rst_n", what, cycles));

      repeat (500) begin
        @(negedge clk);
        if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
          fail($sformatf("%s: bist_done %b bist_fail %b after completion", what, bist_done, bist_fail));
        end
      end
      spi_read(REG_STATUS, status);
      check(status[ST_BDONE] && !status[ST_BFAIL], $sformatf("%s: STATUS 0x%08h, want BDONE without BFAIL", what, status));
      reg_expect(REG_ID, ID_VALUE, {what, ": ID readable in bist mode"});
      check(tdm_dout === 1'b0 && irq === 1'b0 && fault === 1'b0, {what, ": tdm_dout, irq and fault low"});
    end
  endtask
