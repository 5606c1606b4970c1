`timescale 1ns/1ps

module tb_tdm;

  localparam realtime BCLK_HALF = 244.14;
  localparam realtime CLK_HALF = 4.34;
  localparam int FRAMES = 18;
  localparam int EDGES = FRAMES * 512;

  logic        clk = 1'b0;
  logic        bclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        por_rst_n;
  logic        tdm_rst_n;
  logic        tdm_fsync = 1'b0;
  logic        tdm_din_ref = 1'b0;
  logic        tdm_din_err = 1'b0;
  logic        tdm_dout;
  logic        rx_valid;
  logic [2:0]  rx_slot;
  logic [23:0] rx_ref;
  logic [23:0] rx_err;
  logic        locked;
  logic        tx_load = 1'b0;
  logic [95:0] tx_words = '0;
  logic        mute = 1'b0;

  int          errors = 0;
  int          checks = 0;

  // line contents by absolute edge number
  logic        fsync_bits [EDGES];
  logic        ref_bits [EDGES];
  logic        err_bits [EDGES];

  // reference model of the port, in absolute edges
  logic        model_locked = 1'b0;
  int          model_origin = -1;
  logic [95:0] model_loaded = '0;
  logic [95:0] model_sending = '0;
  logic        model_mute = 1'b0;
  logic        expect_dout = 1'b0;
  logic [50:0] expect_words [$];
  logic [50:0] seen_words [$];
  int          lock_count = 0;

  always #CLK_HALF clk = ~clk;

  initial begin
    #(BCLK_HALF / 3);
    forever #BCLK_HALF bclk = ~bclk;
  end

  reset_sync u_rsync_clk (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (por_rst_n)
  );

  reset_sync u_rsync_tdm (
    .clk       (bclk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (tdm_rst_n)
  );

  tdm_port dut (
    .tdm_clk     (bclk),
    .tdm_rst_n   (tdm_rst_n),
    .tdm_fsync   (tdm_fsync),
    .tdm_din_ref (tdm_din_ref),
    .tdm_din_err (tdm_din_err),
    .tdm_dout    (tdm_dout),
    .clk         (clk),
    .por_rst_n   (por_rst_n),
    .rx_valid    (rx_valid),
    .rx_slot     (rx_slot),
    .rx_ref      (rx_ref),
    .rx_err      (rx_err),
    .locked      (locked),
    .tx_load     (tx_load),
    .tx_words    (tx_words),
    .mute        (mute)
  );

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 30) begin
        $display("ERROR %0t: %s", $time, message);
      end
    end
  endtask

  // scenario: a stray fsync in frame 6, missing ones in frames 10 and 12, rst_n in frame 14
  function automatic logic fsync_at(int n);
    int frame;
    int position;
    frame = n / 512;
    position = n % 512;
    if (frame == 6 && position == 100) begin
      return 1'b1;
    end
    if ((frame == 10 || frame == 12) && position == 0) begin
      return 1'b0;
    end
    return position == 0;
  endfunction

  initial begin
    for (int n = 0; n < EDGES; n++) begin
      fsync_bits[n] = fsync_at(n);
      ref_bits[n] = 1'($urandom);
      err_bits[n] = 1'($urandom);
    end
  end

  // hub: drive on the falling edge, model on the rising edge
  int edge_number = -1;

  always @(negedge bclk) begin
    if (edge_number + 1 < EDGES) begin
      tdm_fsync <= fsync_bits[edge_number + 1];
      tdm_din_ref <= ref_bits[edge_number + 1];
      tdm_din_err <= err_bits[edge_number + 1];
    end
    // mid-bit: the launched bit and the clk-side lock level
    if (edge_number >= 0) begin
      check(tdm_dout === expect_dout, $sformatf("dout mid-bit, edge %0d", edge_number));
      check(locked === model_locked, $sformatf("locked %b, model %b, edge %0d", locked, model_locked, edge_number));
    end
  end

  // a bit must still be on the line just before the edge that samples it
  always @(posedge bclk) begin
    if (edge_number >= 0) begin
      check(tdm_dout === expect_dout, $sformatf("dout before edge %0d", edge_number + 1));
    end
  end

  function automatic int position_of(int n);
    return model_origin < 0 ? -1 : (n - model_origin) % 512;
  endfunction

  always @(posedge bclk) begin
    int n;
    int position;
    int next_position;
    logic fsync;
    logic [23:0] reference;
    logic [23:0] microphone;
    logic [23:0] word;
    edge_number++;
    n = edge_number;
    if (n < EDGES) begin
      fsync = fsync_bits[n];
      position = position_of(n);
      if (!rst_n) begin
        model_locked = 1'b0;
        model_origin = -1;
        model_sending = '0;
        expect_dout = 1'b0;
      end else begin
        // launch of the next bit, from the state before this edge
        next_position = (position + 1) % 512;
        expect_dout = 1'b0;
        if (model_locked && !model_mute && next_position >= 256 && next_position < 384 && next_position % 32 < 24) begin
          word = model_sending[24 * ((next_position - 256) / 32) +: 24];
          expect_dout = word[23 - next_position % 32];
        end
        if (position == 254) begin
          model_sending = model_loaded;
        end
        // frame lock
        if (model_locked) begin
          if (fsync != (position == 0)) begin
            model_locked = 1'b0;
            model_origin = fsync ? n : -1;
          end
        end else if (fsync) begin
          if (model_origin >= 0 && n - model_origin == 512) begin
            model_locked = 1'b1;
            lock_count++;
          end
          model_origin = n;
        end else if (model_origin >= 0 && n - model_origin >= 512) begin
          model_origin = -1;
        end
        // words handed to the core
        position = position_of(n);
        if (model_locked && position % 32 == 31 && position < 192) begin
          for (int b = 0; b < 24; b++) begin
            reference[23 - b] = ref_bits[n - 31 + b];
            microphone[23 - b] = err_bits[n - 31 + b];
          end
          if (position >= 128) begin
            microphone = '0;
          end
          expect_words.push_back({3'(position / 32), reference, microphone});
        end
      end
    end
  end

  // core side: collect words, answer slot 5 with new speaker words
  always @(posedge clk) begin
    if (rx_valid) begin
      seen_words.push_back({rx_slot, rx_ref, rx_err});
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (rx_valid && rx_slot == 3'd5) begin
        repeat ($urandom_range(1500, 10)) @(posedge clk);
        tx_words <= {$urandom, $urandom, $urandom};
        tx_load <= 1'b1;
        @(posedge clk);
        model_loaded = tx_words;
        tx_load <= 1'b0;
      end
    end
  end

  // mute in frame 4, reset in frame 14, both in slot 3 away from the copy and the speaker slots
  initial begin
    wait (edge_number == 4 * 512 + 100);
    @(negedge bclk);
    mute = 1'b1;
    wait (edge_number == 5 * 512 + 100);
    @(negedge bclk);
    mute = 1'b0;
    wait (edge_number == 14 * 512 + 100);
    @(negedge bclk);
    #100;
    rst_n = 1'b0;
    #2000;
    @(posedge clk);
    check(tdm_dout === 1'b0 && locked === 1'b0 && rx_valid === 1'b0, "outputs during rst_n");
    rst_n = 1'b1;
    model_loaded = '0;
  end

  always @(posedge bclk) begin
    #1;
    model_mute = mute;
  end

  initial begin
    #1000;
    rst_n = 1'b1;
    wait (edge_number == EDGES - 1);
    @(negedge bclk);
    check(expect_words.size() == seen_words.size(), $sformatf("%0d words expected, %0d seen", expect_words.size(), seen_words.size()));
    for (int i = 0; i < expect_words.size() && i < seen_words.size(); i++) begin
      check(expect_words[i] === seen_words[i], $sformatf("word %0d: expected %h, seen %h", i, expect_words[i], seen_words[i]));
    end
    check(lock_count == 4, $sformatf("%0d locks, 4 expected", lock_count));
    check(expect_words.size() >= 48, "too few words");
    $display("%0d words, %0d locks, %0d checks, %0d errors", seen_words.size(), lock_count, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
