module mac_lane #(
  parameter int LANE = 0,
  parameter int N_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        b_valid,
  input  logic [6:0]  b_index,
  input  logic [23:0] b_data,
  input  logic        clear,
  input  logic [8:0]  clear_addr,
  input  logic [4:0]  frame_ptr,
  input  logic        out_start,
  output logic        out_valid,
  output logic [1:0]  out_spk,
  output logic [47:0] out_acc,
  output logic        out_done,
  input  logic        adapt_start,
  input  logic [95:0] mic,
  input  logic [83:0] mu,
  output logic        adapt_done,
  input  logic        host_en,
  input  logic        host_we,
  input  logic [8:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,
  output logic        host_ack,
  input  logic        bist_mode,
  input  logic [14:0] bist_bus,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int ERRORS = (72 - LANE + N_LANES - 1) / N_LANES;
  localparam int ERRORS_MAX = (72 + N_LANES - 1) / N_LANES;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_OUTPUT = 2'd1;
  localparam logic [1:0] STATE_ADAPT = 2'd2;
  localparam logic [1:0] STATE_FLUSH = 2'd3;

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_OUT = 3'd1;
  localparam logic [2:0] KIND_TAP = 3'd2;
  localparam logic [2:0] KIND_GRAD = 3'd3;
  localparam logic [2:0] KIND_UPDATE = 3'd4;
  localparam logic [2:0] KIND_WREAD = 3'd5;
  localparam logic [2:0] KIND_HOST = 3'd6;

  // sign-extension constant of the nine booth rows, -2^24 (4^9 - 1) / 3
  localparam logic [41:0] BOOTH_CONSTANT = 42'h2AAAB000000;

  // rounding biases of the filtered error and the gradient, free bits of the constant row
  localparam int XF_BIAS_BIT = 22;
  localparam int GRADIENT_BIAS_BIT = 15;

  logic [1:0]  state;
  logic [4:0]  error;
  logic [1:0]  speaker;
  logic [2:0]  block;
  logic [4:0]  offset;
  logic [4:0]  tap;
  logic [4:0]  ring;

  logic        b_valid_q;
  logic [6:0]  b_index_q;
  logic [23:0] b_data_q;
  logic [6:0]  b_local;
  logic        b_owned;
  logic [8:0]  b_write_addr;

  logic        history_ce;
  logic        history_we;
  logic [8:0]  history_addr;
  logic [23:0] history_wdata;
  logic [31:0] history_rdata;
  logic        coef_ce;
  logic        coef_we;
  logic [8:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic [31:0] coef_rdata;
  logic        history_fail;
  logic        coef_fail;

  logic        tap_slot;
  logic        grad_slot;
  logic        update_slot;
  logic        wread_slot;
  logic        free_slot;
  logic [1:0]  grad_mic;
  logic [2:0]  issue_kind;
  logic        issue_first;
  logic        issue_last;
  logic        issue_zero;
  logic        issue_history;
  logic        issue_coef;
  logic        write_back;
  logic        flush_done;
  logic        pipe_busy;
  logic [8:0]  history_base;
  logic [8:0]  history_read_addr;
  logic [3:0]  path_index;
  logic [8:0]  tap_addr;
  logic [8:0]  weight_addr;
  logic [8:0]  coef_read_addr;

  logic [2:0]  slot_kind [0:6];
  logic        slot_first [0:6];
  logic        slot_last [0:6];
  logic        slot_zero [0:6];

  logic        update_pending;
  logic        write_back_pending;
  logic [8:0]  weight_addr_q;
  logic [1:0]  weight_speaker;
  logic [31:0] weight_old;
  logic [3:0]  step_shift;

  logic [23:0] history_operand;
  logic [31:0] coef_operand;
  logic [23:0] aux_a;
  logic [17:0] aux_b;
  logic        aux_select;
  logic        xf_bias;
  logic        gradient_bias;
  logic        acc_load;
  logic        acc_restart;
  logic        acc_zero;
  logic        gradient_load;
  logic        gradient_restart;
  logic        step_load;
  logic [23:0] mul_a;
  logic [17:0] mul_b;
  logic [18:0] booth_bits;
  logic [24:0] single_a;
  logic [24:0] double_a;
  logic [8:0]  booth_negative;
  logic [41:0] booth_row [0:8];
  logic [41:0] constant_row;
  logic [41:0] level1 [0:6];
  logic [41:0] level2 [0:4];
  logic [41:0] level3 [0:3];
  logic [41:0] level4 [0:2];
  logic [41:0] tree_sum;
  logic [41:0] tree_carry;
  logic [41:0] sum_q;
  logic [41:0] carry_q;
  logic [41:0] product;

  logic [47:0] product_term;
  logic [47:0] acc;
  logic [43:0] gradient_acc;
  logic signed [30:0] step_product;
  logic [30:0] step_shifted;
  logic [30:0] step;
  logic        xf_clamp;
  logic [17:0] xf_value;
  logic        g_clamp;
  logic [23:0] g_value;
  logic [32:0] weight_diff;
  logic [31:0] weight_new;
  logic [1:0]  out_count;

  function automatic logic [41:0] csa_sum(input logic [41:0] x, input logic [41:0] y, input logic [41:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [41:0] csa_carry(input logic [41:0] x, input logic [41:0] y, input logic [41:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // memories

  sram_sp_512x32 u_hist (
    .clk        (clk),
    .ce         (history_ce),
    .we         (history_we),
    .addr       (history_addr),
    .wdata      ({{8{history_wdata[23]}}, history_wdata}),
    .rdata      (history_rdata),
    .bist_mode  (bist_mode),
    .bist_bus   (bist_bus),
    .bist_clear (bist_clear),
    .bist_fail  (history_fail)
  );

  sram_sp_512x32 u_coef (
    .clk        (clk),
    .ce         (coef_ce),
    .we         (coef_we),
    .addr       (coef_addr),
    .wdata      (coef_wdata),
    .rdata      (coef_rdata),
    .bist_mode  (bist_mode),
    .bist_bus   (bist_bus),
    .bist_clear (bist_clear),
    .bist_fail  (coef_fail)
  );

  assign bist_fail = history_fail | coef_fail;
  assign host_rdata = coef_rdata;

  // backward-error bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      b_index_q <= '0;
      b_data_q <= '0;
    end else begin
      b_valid_q <= b_valid;
      if (b_valid) begin
        b_index_q <= b_index;
        b_data_q <= b_data;
      end
    end
  end

  assign b_local = b_index_q / 7'(N_LANES);
  assign b_owned = b_valid_q && (b_index_q % 7'(N_LANES) == 7'(LANE));
  assign b_write_addr = {b_local[4:0], 4'b0000} + {2'b00, b_local[4:0], 2'b00} + {4'b0000, frame_ptr};

  // slot decode
  // each (error, speaker) pair takes 88 slots, four blocks of 21 and a tail of 4, with taps at every block offset but 3.
  // offset 3 carries the gradient product of the previous filter, or in block 0 the update of the previous pair.
  assign tap_slot = (state == STATE_ADAPT) && (block != 3'd4) && (offset != 5'd3);
  assign wread_slot = (state == STATE_ADAPT) && (block == 3'd4) && (offset == 5'd0);
  assign grad_slot = (state == STATE_ADAPT) && (block != 3'd0) && (offset == 5'd3);
  assign update_slot = update_pending && (offset == 5'd3) && (((state == STATE_ADAPT) && (block == 3'd0)) || (state == STATE_FLUSH));
  assign free_slot = (state == STATE_FLUSH) || ((state == STATE_ADAPT) && !tap_slot && !wread_slot);
  assign grad_mic = (block == 3'd4) ? 2'd3 : 2'(block - 3'd1);
  assign write_back = write_back_pending && free_slot;

  always_comb begin
    issue_kind = KIND_NONE;
    issue_first = 1'b0;
    issue_last = 1'b0;
    issue_zero = 1'b0;
    if (state == STATE_OUTPUT) begin
      issue_kind = KIND_OUT;
      issue_first = (error == 5'd0);
      issue_last = (error == 5'(ERRORS_MAX - 1));
      issue_zero = (error >= 5'(ERRORS));
    end else if (tap_slot) begin
      issue_kind = KIND_TAP;
      issue_first = (tap == 5'd0);
      issue_last = (tap == 5'd19);
    end else if (grad_slot) begin
      issue_kind = KIND_GRAD;
      issue_first = (grad_mic == 2'd0);
      issue_last = (grad_mic == 2'd3);
    end else if (update_slot) begin
      issue_kind = KIND_UPDATE;
    end else if (wread_slot) begin
      issue_kind = KIND_WREAD;
    end
  end

  assign issue_history = ((state == STATE_OUTPUT) && !issue_zero) || tap_slot;
  assign issue_coef = issue_history || wread_slot;

  // address generation
  assign history_base = {error, 4'b0000} + {2'b00, error, 2'b00};
  assign history_read_addr = history_base + {4'b0000, (state == STATE_OUTPUT) ? frame_ptr : ring};
  assign path_index = {block[1:0], speaker};
  assign tap_addr = {1'b0, path_index, 4'b0000} + {3'b000, path_index, 2'b00} + {4'b0000, tap};
  assign weight_addr = 9'd320 + {2'b00, error, speaker};
  assign coef_read_addr = tap_slot ? tap_addr : weight_addr;

  // schedule
  assign pipe_busy = (slot_kind[0] != KIND_NONE) || (slot_kind[1] != KIND_NONE) || (slot_kind[2] != KIND_NONE)
                   || (slot_kind[3] != KIND_NONE) || (slot_kind[4] != KIND_NONE) || (slot_kind[5] != KIND_NONE)
                   || (slot_kind[6] != KIND_NONE);
  assign flush_done = (state == STATE_FLUSH) && (offset > 5'd3) && !pipe_busy && !write_back_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      error <= '0;
      speaker <= '0;
      block <= '0;
      offset <= '0;
      tap <= '0;
      ring <= '0;
      adapt_done <= 1'b0;
    end else begin
      adapt_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          error <= '0;
          speaker <= '0;
          block <= '0;
          offset <= '0;
          tap <= '0;
          ring <= frame_ptr;
          if (out_start) begin
            state <= STATE_OUTPUT;
          end else if (adapt_start) begin
            state <= STATE_ADAPT;
          end
        end

        STATE_OUTPUT: begin
          if (error == 5'(ERRORS_MAX - 1)) begin
            error <= '0;
            speaker <= speaker + 2'd1;
            if (speaker == 2'd3) begin
              state <= STATE_IDLE;
            end
          end else begin
            error <= error + 5'd1;
          end
        end

        STATE_ADAPT: begin
          if (tap_slot) begin
            if (tap == 5'd19) begin
              tap <= '0;
              ring <= frame_ptr;
            end else begin
              tap <= tap + 5'd1;
              ring <= (ring == 5'd0) ? 5'd19 : ring - 5'd1;
            end
          end
          if (block == 3'd4) begin
            if (offset == 5'd3) begin
              block <= '0;
              offset <= '0;
              speaker <= speaker + 2'd1;
              if (speaker == 2'd3) begin
                if (error == 5'(ERRORS - 1)) begin
                  state <= STATE_FLUSH;
                end else begin
                  error <= error + 5'd1;
                end
              end
            end else begin
              offset <= offset + 5'd1;
            end
          end else if (offset == 5'd20) begin
            block <= block + 3'd1;
            offset <= '0;
          end else begin
            offset <= offset + 5'd1;
          end
        end

        STATE_FLUSH: begin
          if (offset != 5'd31) begin
            offset <= offset + 5'd1;
          end
          if (flush_done) begin
            state <= STATE_IDLE;
            adapt_done <= 1'b1;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // history port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_ce <= 1'b0;
      history_we <= 1'b0;
      history_addr <= '0;
      history_wdata <= '0;
    end else if (clear) begin
      history_ce <= 1'b1;
      history_we <= 1'b1;
      history_addr <= clear_addr;
      history_wdata <= '0;
    end else if (b_owned) begin
      history_ce <= 1'b1;
      history_we <= 1'b1;
      history_addr <= b_write_addr;
      history_wdata <= b_data_q;
    end else begin
      history_ce <= issue_history;
      history_we <= 1'b0;
      if (issue_history) begin
        history_addr <= history_read_addr;
      end
    end
  end

  // coefficient port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_ce <= 1'b0;
      coef_we <= 1'b0;
      coef_addr <= '0;
    end else if (clear) begin
      coef_ce <= 1'b1;
      coef_we <= 1'b1;
      coef_addr <= clear_addr;
    end else if (host_en) begin
      coef_ce <= 1'b1;
      coef_we <= host_we;
      coef_addr <= host_addr;
    end else if (write_back) begin
      coef_ce <= 1'b1;
      coef_we <= 1'b1;
      coef_addr <= weight_addr_q;
    end else begin
      coef_ce <= issue_coef;
      coef_we <= 1'b0;
      if (issue_coef) begin
        coef_addr <= coef_read_addr;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_wdata <= '0;
    end else if (clear) begin
      coef_wdata <= '0;
    end else if (host_en && host_we) begin
      coef_wdata <= host_wdata;
    end else if (slot_kind[6] == KIND_UPDATE) begin
      coef_wdata <= weight_new;
    end
  end

  // pending coefficient update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
      write_back_pending <= 1'b0;
      weight_addr_q <= '0;
      weight_speaker <= '0;
    end else begin
      if (wread_slot) begin
        update_pending <= 1'b1;
        weight_addr_q <= weight_addr;
        weight_speaker <= speaker;
      end else if (update_slot) begin
        update_pending <= 1'b0;
      end
      if (slot_kind[6] == KIND_UPDATE) begin
        write_back_pending <= 1'b1;
      end else if (write_back) begin
        write_back_pending <= 1'b0;
      end
    end
  end

  // slot tags, one stage per pipeline register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 7; stage++) begin
        slot_kind[stage] <= KIND_NONE;
        slot_first[stage] <= 1'b0;
        slot_last[stage] <= 1'b0;
        slot_zero[stage] <= 1'b0;
      end
    end else begin
      if (clear) begin
        slot_kind[0] <= KIND_NONE;
      end else if (host_en) begin
        slot_kind[0] <= KIND_HOST;
      end else begin
        slot_kind[0] <= issue_kind;
      end
      slot_first[0] <= issue_first;
      slot_last[0] <= issue_last;
      slot_zero[0] <= issue_zero;
      for (int stage = 1; stage < 7; stage++) begin
        slot_kind[stage] <= slot_kind[stage - 1];
        slot_first[stage] <= slot_first[stage - 1];
        slot_last[stage] <= slot_last[stage - 1];
        slot_zero[stage] <= slot_zero[stage - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_ack <= 1'b0;
    end else begin
      host_ack <= (slot_kind[1] == KIND_HOST);
    end
  end

  // operand registers, loaded straight from the capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_operand <= '0;
      coef_operand <= '0;
      aux_select <= 1'b0;
      xf_bias <= 1'b0;
      gradient_bias <= 1'b0;
    end else begin
      history_operand <= history_rdata[23:0];
      coef_operand <= coef_rdata;
      aux_select <= (slot_kind[2] == KIND_GRAD) || (slot_kind[2] == KIND_UPDATE);
      xf_bias <= (slot_kind[2] == KIND_TAP) && slot_first[2];
      gradient_bias <= (slot_kind[2] == KIND_GRAD) && slot_first[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_old <= '0;
    end else if (slot_kind[3] == KIND_WREAD) begin
      weight_old <= coef_operand;
    end
  end

  assign mul_a = aux_select ? aux_a : history_operand;
  assign mul_b = aux_select ? aux_b : coef_operand[31:14];

  // booth radix-4 rows, sign extension folded into one constant row
  assign booth_bits = {mul_b, 1'b0};
  assign single_a = {mul_a[23], mul_a};
  assign double_a = {mul_a, 1'b0};

  for (genvar i = 0; i < 9; i++) begin : g_booth
    logic        one;
    logic        two;
    logic [24:0] magnitude;
    logic [24:0] field;

    assign one = booth_bits[2 * i + 1] ^ booth_bits[2 * i];
    assign two = (booth_bits[2 * i + 2] & ~booth_bits[2 * i + 1] & ~booth_bits[2 * i])
               | (~booth_bits[2 * i + 2] & booth_bits[2 * i + 1] & booth_bits[2 * i]);
    assign booth_negative[i] = booth_bits[2 * i + 2];
    assign magnitude = one ? single_a : (two ? double_a : 25'd0);
    assign field = booth_negative[i] ? ~magnitude : magnitude;
    assign booth_row[i] = {17'd0, ~field[24], field[23:0]} << (2 * i);
  end

  // the +1 of each negated row sits in the constant row, below its sign-extension bits
  always_comb begin
    constant_row = BOOTH_CONSTANT;
    for (int i = 0; i < 9; i++) begin
      constant_row[2 * i] = booth_negative[i];
    end
    constant_row[XF_BIAS_BIT] = xf_bias;
    constant_row[GRADIENT_BIAS_BIT] = gradient_bias;
  end

  // carry-save tree, ten rows to two
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level1[2 * i] = csa_sum(booth_row[3 * i], booth_row[3 * i + 1], booth_row[3 * i + 2]);
      level1[2 * i + 1] = csa_carry(booth_row[3 * i], booth_row[3 * i + 1], booth_row[3 * i + 2]);
    end
    level1[6] = constant_row;
    for (int i = 0; i < 2; i++) begin
      level2[2 * i] = csa_sum(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
      level2[2 * i + 1] = csa_carry(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    level2[4] = level1[6];
    level3[0] = csa_sum(level2[0], level2[1], level2[2]);
    level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];
    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    tree_sum = csa_sum(level4[0], level4[1], level4[2]);
    tree_carry = csa_carry(level4[0], level4[1], level4[2]);
  end

  // multiplier registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      carry_q <= '0;
      product <= '0;
    end else begin
      sum_q <= tree_sum;
      carry_q <= tree_carry;
      product <= sum_q + carry_q;
    end
  end

  // accumulate, with the controls decoded one stage ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_load <= 1'b0;
      acc_restart <= 1'b0;
      acc_zero <= 1'b0;
      gradient_load <= 1'b0;
      gradient_restart <= 1'b0;
      step_load <= 1'b0;
    end else begin
      acc_load <= (slot_kind[4] == KIND_OUT) || (slot_kind[4] == KIND_TAP);
      acc_restart <= slot_first[4];
      acc_zero <= slot_zero[4];
      gradient_load <= (slot_kind[4] == KIND_GRAD);
      gradient_restart <= slot_first[4];
      step_load <= (slot_kind[4] == KIND_UPDATE);
    end
  end

  assign product_term = acc_zero ? 48'd0 : {{6{product[41]}}, product};
  assign step_product = product[41:11];
  assign step_shifted = step_product >>> step_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
      gradient_acc <= '0;
      step <= '0;
    end else begin
      if (acc_load) begin
        acc <= (acc & {48{~acc_restart}}) + product_term;
      end
      if (gradient_load) begin
        gradient_acc <= (gradient_acc & {44{~gradient_restart}}) + {{2{product[41]}}, product};
      end
      if (step_load) begin
        step <= step_shifted;
      end
    end
  end

  // rounding biases were added at the first product, so only the saturation is left
  assign xf_clamp = (acc[47:40] != 8'h00) && (acc[47:40] != 8'hFF);
  assign xf_value = xf_clamp ? {acc[47], {17{~acc[47]}}} : acc[40:23];
  assign g_clamp = (gradient_acc[43:39] != 5'h00) && (gradient_acc[43:39] != 5'h1F);
  assign g_value = g_clamp ? {gradient_acc[43], {23{~gradient_acc[43]}}} : gradient_acc[39:16];

  // step holds the product shifted one bit short, so its low bit is the rounding bit and goes in as the carry
  assign weight_diff = {weight_old[31], weight_old} + ~{{3{step[30]}}, step[30:1]} + {32'd0, ~step[0]};
  assign weight_new = (weight_diff[32] == weight_diff[31]) ? weight_diff[31:0] : (weight_diff[32] ? 32'h80000000 : 32'h7FFFFFFF);

  // auxiliary operands: microphone and filtered error, then gradient and step size
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aux_a <= '0;
      aux_b <= '0;
      step_shift <= '0;
    end else begin
      if (grad_slot) begin
        aux_a <= mic[24 * grad_mic +: 24];
      end else if ((slot_kind[6] == KIND_GRAD) && slot_last[6]) begin
        aux_a <= g_value;
      end
      if ((slot_kind[6] == KIND_TAP) && slot_last[6]) begin
        aux_b <= xf_value;
      end else if ((slot_kind[6] == KIND_GRAD) && slot_last[6]) begin
        aux_b <= {1'b0, mu[21 * weight_speaker +: 17]};
        step_shift <= mu[21 * weight_speaker + 17 +: 4];
      end
    end
  end

  // lane output, one speaker at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_spk <= '0;
      out_acc <= '0;
      out_done <= 1'b0;
      out_count <= '0;
    end else begin
      out_valid <= 1'b0;
      out_done <= 1'b0;
      if (out_start) begin
        out_count <= '0;
      end else if ((slot_kind[6] == KIND_OUT) && slot_last[6]) begin
        out_valid <= 1'b1;
        out_spk <= out_count;
        out_acc <= acc;
        out_done <= (out_count == 2'd3);
        out_count <= out_count + 2'd1;
      end
    end
  end

endmodule
