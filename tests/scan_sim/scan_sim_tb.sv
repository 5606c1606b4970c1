`timescale 1ns/1ps

module scan_sim_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CHAIN = 4096;
  localparam int MARGIN = 64;
  localparam real PERIOD = 40.0;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire        tdm_dout;
  wire        spi_miso;
  wire        irq;
  wire        mute;
  wire        fault;
  wire        bist_done;
  wire        bist_fail;

  rnc_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tdm_bclk    (1'b0),
    .tdm_fsync   (1'b0),
    .tdm_din_ref (1'b0),
    .tdm_din_err (1'b0),
    .tdm_dout    (tdm_dout),
    .spi_sck     (1'b0),
    .spi_csn     (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .mute        (mute),
    .fault       (fault),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  always #(PERIOD / 2) clk = ~clk;

  int lengths [CHAINS];
  int longest;
  int sent_bits;
  int cycles;
  bit sent [CHAINS][];
  bit expected [CHAINS][];
  bit seen [CHAINS][];
  logic [31:0] lfsr [CHAINS];
  int failures;

  // delay at which the whole sent stream reappears, or -1
  function automatic int stream_delay(int chain);
    for (int delay = 1; delay + sent_bits <= cycles; delay++) begin
      bit match = 1'b1;
      for (int k = 0; k < sent_bits && match; k++)
        match = seen[chain][k + delay] == expected[chain][k];
      if (match)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    string name;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("chain%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain]) || lengths[chain] <= 0 || lengths[chain] > MAX_CHAIN) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    sent_bits = longest + MARGIN;
    cycles = sent_bits + longest + MARGIN;

    // pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[sent_bits];
      seen[chain] = new[cycles];
      lfsr[chain] = 32'hace1_0001 + 32'h9e37_79b9 * chain;
      for (int k = 0; k < sent_bits; k++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][k] = lfsr[chain][0];
      end
    end
    expected = sent;
    // two unequal neighbours of chain 5 traded in the expectation only
    if ($test$plusargs("swap_expected"))
      for (int k = 100; k + 1 < sent_bits; k++)
        if (expected[5][k] != expected[5][k + 1]) begin
          expected[5][k] = sent[5][k + 1];
          expected[5][k + 1] = sent[5][k];
          $display("expected bits %0d and %0d of chain 5 swapped", k, k + 1);
          break;
        end

    // shift: scan_in changes 5 ns after each falling edge and scan_out is
    // read 1 ns before the next rising edge, so a chain of n flops returns
    // bit k in cycle k + n. A chain can start on a falling-edge flop, which
    // an input changing on that edge would race.
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      #5.0;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = k < sent_bits ? sent[chain][k] : 1'b0;
      #(PERIOD / 2 - 6.0);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][k] = scan_out[chain];
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      delay = stream_delay(chain);
      if (delay == lengths[chain])
        $display("chain %0d: %0d bits back after %0d cycles, length %0d in the database", chain, sent_bits, delay, lengths[chain]);
      else begin
        int first;
        int ones;
        first = -1;
        ones = 0;
        for (int k = sent_bits - 1; k >= 0; k--)
          if (seen[chain][k + lengths[chain]] != expected[chain][k])
            first = k;
        for (int k = 0; k < cycles; k++)
          ones += seen[chain][k];
        $display("chain %0d: stream delay %0d, length %0d in the database, first bit wrong at that length %0d, %0d ones seen in %0d cycles",
                 chain, delay, lengths[chain], first, ones, cycles);
        failures++;
      end
    end
    if (failures == 0)
      $display("SCAN PASS: %0d chains, %0d bits each, %0d cycles", CHAINS, sent_bits, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
