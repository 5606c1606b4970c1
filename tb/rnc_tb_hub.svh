  // TDM hub: drives the inputs half a bit ahead of the edge that samples them and
  // samples tdm_dout at the same time, halfway through the bit that the port holds
  frame_t hub_queue[$];
  bit     hub_auto = 1'b0;

  int      hub_started = 0;
  int      hub_edge_frame = -1;
  int      hub_edge_bit = -1;
  longint  hub_e191_cycle[int];
  realtime hub_e0_time[int];
  event    hub_edge;

  int                hub_rx_frame = -1;
  int                hub_checked = 0;
  int                hub_word_errors = 0;

  // per frame: references sent and speaker words received
  logic [5:0][23:0]  hub_ref_log[int];
  logic [3:0][23:0]  hub_word_log[int];

  // index that a frame pushed now will get
  function automatic int push_frame(input frame_t frame);
    int index;
    index = hub_started + hub_queue.size();
    hub_queue.push_back(frame);
    return index;
  endfunction

  function automatic void hub_frame_done(input frame_t frame, input int index, input logic [1023:0] bits);
    logic [15:0][31:0] slots;
    bit word_ok;
    for (int slot = 0; slot < 16; slot++) begin
      for (int b = 0; b < 32; b++) begin
        slots[slot][31 - b] = bits[32 * slot + b];
      end
    end
    for (int s = 0; s < 4; s++) begin
      hub_word_log[index][s] = slots[8 + s][31:8];
    end
    hub_rx_frame = index;
    if (frame.free || frame.length != 512) begin
      return;
    end

    for (int slot = 0; slot < 16; slot++) begin
      if (slot >= 8 && slot <= 11) begin
        if (slots[slot][7:0] != 8'h00) begin
          fail($sformatf("frame %0d: tdm_dout slot %0d low byte 0x%02h, expected zero", index, slot, slots[slot][7:0]));
        end
      end else if (slots[slot] != 32'h0) begin
        fail($sformatf("frame %0d: tdm_dout slot %0d carries 0x%08h, expected zero", index, slot, slots[slot]));
      end
    end

    if (frame.check) begin
      hub_checked++;
      word_ok = 1'b1;
      for (int s = 0; s < 4; s++) begin
        if (slots[8 + s][31:8] !== frame.expect_words[s]) begin
          word_ok = 1'b0;
        end
      end
      checks++;
      if (!word_ok) begin
        hub_word_errors++;
        fail($sformatf("frame %0d: speaker words %06h %06h %06h %06h, expected %06h %06h %06h %06h",
                       index, slots[8][31:8], slots[9][31:8], slots[10][31:8], slots[11][31:8],
                       frame.expect_words[0], frame.expect_words[1], frame.expect_words[2], frame.expect_words[3]));
      end
    end
  endfunction

  initial begin : hub
    frame_t        current;
    bit            active;
    int            position;
    int            index;
    logic [1023:0] rx_bits;

    active = 1'b0;
    position = 0;
    index = -1;
    rx_bits = '0;
    current = tb_frame::blank_frame();
    forever begin
      // falling edge: pick the bit for the coming rising edge
      if (active && position == current.length) begin
        hub_frame_done(current, index, rx_bits);
        active = 1'b0;
      end
      if (!active) begin
        if (hub_queue.size() > 0) begin
          current = hub_queue.pop_front();
          active = 1'b1;
        end else if (hub_auto) begin
          current = tb_frame::random_frame();
          active = 1'b1;
        end
        if (active) begin
          position = 0;
          index = hub_started;
          hub_started++;
          rx_bits = '0;
          hub_ref_log[index] = tb_frame::make_refs(current);
        end
      end

      if (active) begin
        tdm_fsync = current.fsync[position];
        tdm_din_ref = current.ref_line[position / 32][31 - position % 32];
        tdm_din_err = current.err_line[position / 32][31 - position % 32];
        rx_bits[position] = tdm_dout;
      end else begin
        tdm_fsync = 1'b0;
        tdm_din_ref = 1'b0;
        tdm_din_err = 1'b0;
      end

      #(bclk_half);
      tdm_bclk = 1'b1;
      if (active) begin
        if (position == 0) begin
          hub_e0_time[index] = $realtime;
        end
        if (position == 191) begin
          hub_e191_cycle[index] = cycle;
        end
        hub_edge_frame = index;
        hub_edge_bit = position;
        position++;
      end
      ->hub_edge;

      #(bclk_half);
      tdm_bclk = 1'b0;
    end
  end

  // wait for the rising edge E(bit) of hub frame 'frame'
  task automatic wait_edge(input int frame, input int bit_index);
    while (!(hub_edge_frame > frame || (hub_edge_frame == frame && hub_edge_bit >= bit_index))) begin
      @(hub_edge);
    end
  endtask

  // wait for the end of a frame's dout check
  task automatic wait_frame_done(input int frame);
    while (hub_rx_frame < frame) begin
      @(hub_edge);
    end
  endtask

  // speaker words that frame 'index' carried, once it has ended
  task automatic frame_words(input int index, output logic [3:0][23:0] words);
    wait_frame_done(index);
    words = hub_word_log[index];
  endtask

  function automatic logic [3:0][23:0] echo_of(input int index);
    logic [5:0][23:0] refs;
    refs = hub_ref_log[index];
    return refs[3:0];
  endfunction

  task automatic expect_words(input int index, input logic [3:0][23:0] want, input string what);
    logic [3:0][23:0] words;
    frame_words(index, words);
    checks++;
    if (words !== want) begin
      fail($sformatf("%s: frame %0d carried %06h %06h %06h %06h, expected %06h %06h %06h %06h", what, index,
                     words[0], words[1], words[2], words[3], want[0], want[1], want[2], want[3]));
    end
  endtask

  // first frame whose E(0) comes after 'time_ns'
  task automatic frame_after(input realtime time_ns, output int index);
    index = -1;
    for (int i = 0; i < hub_started; i++) begin
      if (index < 0 && hub_e0_time.exists(i) && hub_e0_time[i] > time_ns) begin
        index = i;
      end
    end
    while (index < 0) begin
      @(hub_edge);
      if (hub_edge_bit == 0 && hub_e0_time[hub_edge_frame] > time_ns) begin
        index = hub_edge_frame;
      end
    end
  endtask
