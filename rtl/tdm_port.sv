module tdm_port (
  input  logic        tdm_clk,
  input  logic        tdm_rst_n,
  input  logic        tdm_fsync,
  input  logic        tdm_din_ref,
  input  logic        tdm_din_err,
  output logic        tdm_dout,
  input  logic        clk,
  input  logic        por_rst_n,
  output logic        rx_valid,
  output logic [2:0]  rx_slot,
  output logic [23:0] rx_ref,
  output logic [23:0] rx_err,
  output logic        locked,
  input  logic        tx_load,
  input  logic [95:0] tx_words,
  input  logic        mute
);

  logic [8:0]  bit_index;
  logic [8:0]  next_index;
  logic        frame_start;
  logic        has_reference;
  logic        frame_locked;
  logic [23:0] ref_shift;
  logic [23:0] err_shift;
  logic        word_end;
  logic [2:0]  held_slot;
  logic [23:0] held_ref;
  logic [23:0] held_err;
  logic        rx_toggle;
  logic        rx_toggle_sync;
  logic        rx_seen;
  logic [95:0] tx_hold;
  logic        tx_toggle;
  logic        tx_toggle_sync;
  logic        tx_copied;
  logic [95:0] send_words;
  logic        mute_sync;
  logic [8:0]  launch_index;
  logic [1:0]  speaker;
  logic [4:0]  bit_in_slot;
  logic [23:0] speaker_word;
  logic        speaker_bit;

  // bit_index is the frame bit sampled at the coming edge
  assign frame_start = bit_index == 9'd0;
  assign next_index = bit_index + 9'd1;

  // frame lock
  always_ff @(posedge tdm_clk or negedge tdm_rst_n) begin
    if (!tdm_rst_n) begin
      bit_index <= '0;
      has_reference <= 1'b0;
      frame_locked <= 1'b0;
    end else if (frame_locked) begin
      if (tdm_fsync != frame_start) begin
        frame_locked <= 1'b0;
        has_reference <= tdm_fsync;
        bit_index <= 9'd1;
      end else begin
        bit_index <= next_index;
      end
    end else if (tdm_fsync) begin
      frame_locked <= has_reference && frame_start;
      has_reference <= 1'b1;
      bit_index <= 9'd1;
    end else if (has_reference) begin
      if (frame_start) begin
        has_reference <= 1'b0;
      end else begin
        bit_index <= next_index;
      end
    end
  end

  // receive shifters, sample bits 0 to 23 of each slot
  always_ff @(posedge tdm_clk or negedge tdm_rst_n) begin
    if (!tdm_rst_n) begin
      ref_shift <= '0;
      err_shift <= '0;
    end else if (bit_index[4:0] < 5'd24) begin
      ref_shift <= {ref_shift[22:0], tdm_din_ref};
      err_shift <= {err_shift[22:0], tdm_din_err};
    end
  end

  // held word at the last bit of slots 0 to 5
  assign word_end = frame_locked && !tdm_fsync && bit_index[4:0] == 5'd31 && bit_index < 9'd192;

  always_ff @(posedge tdm_clk or negedge tdm_rst_n) begin
    if (!tdm_rst_n) begin
      held_slot <= '0;
      held_ref <= '0;
      held_err <= '0;
      rx_toggle <= 1'b0;
    end else if (word_end) begin
      held_slot <= bit_index[7:5];
      held_ref <= ref_shift;
      held_err <= bit_index[7] ? 24'd0 : err_shift;
      rx_toggle <= ~rx_toggle;
    end
  end

  // receive crossing into clk
  sync_2ff u_sync_rx (
    .clk   (clk),
    .rst_n (por_rst_n),
    .d     (rx_toggle),
    .q     (rx_toggle_sync)
  );

  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      rx_seen <= 1'b0;
      rx_valid <= 1'b0;
    end else begin
      rx_seen <= rx_toggle_sync;
      rx_valid <= rx_toggle_sync ^ rx_seen;
    end
  end

  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      rx_slot <= '0;
      rx_ref <= '0;
      rx_err <= '0;
    end else if (rx_toggle_sync ^ rx_seen) begin
      rx_slot <= held_slot;
      rx_ref <= held_ref;
      rx_err <= held_err;
    end
  end

  sync_2ff u_sync_lock (
    .clk   (clk),
    .rst_n (por_rst_n),
    .d     (frame_locked),
    .q     (locked)
  );

  // speaker words held in clk
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      tx_hold <= '0;
      tx_toggle <= 1'b0;
    end else if (tx_load) begin
      tx_hold <= tx_words;
      tx_toggle <= ~tx_toggle;
    end
  end

  sync_2ff u_sync_tx (
    .clk   (tdm_clk),
    .rst_n (tdm_rst_n),
    .d     (tx_toggle),
    .q     (tx_toggle_sync)
  );

  sync_2ff u_sync_mute (
    .clk   (tdm_clk),
    .rst_n (tdm_rst_n),
    .d     (mute),
    .q     (mute_sync)
  );

  // new words are taken in slot 7, so slots 8 to 11 of one frame never mix two updates
  always_ff @(posedge tdm_clk or negedge tdm_rst_n) begin
    if (!tdm_rst_n) begin
      send_words <= '0;
      tx_copied <= 1'b0;
    end else if (bit_index == 9'd254 && tx_toggle_sync != tx_copied) begin
      send_words <= tx_hold;
      tx_copied <= tx_toggle_sync;
    end
  end

  // transmit, bit j is launched at the edge that samples bit j-1
  assign launch_index = next_index;
  assign speaker = launch_index[6:5];
  assign bit_in_slot = launch_index[4:0];
  assign speaker_word = send_words[24 * speaker +: 24];
  assign speaker_bit = bit_in_slot < 5'd24 ? speaker_word[5'd23 - bit_in_slot] : 1'b0;

  always_ff @(posedge tdm_clk or negedge tdm_rst_n) begin
    if (!tdm_rst_n) begin
      tdm_dout <= 1'b0;
    end else begin
      tdm_dout <= frame_locked && !mute_sync && launch_index[8:7] == 2'b10 && speaker_bit;
    end
  end

endmodule
