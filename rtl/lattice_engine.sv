module lattice_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [143:0] x_ref,
  input  logic [3:0]   lshift,
  output logic         done,
  output logic         b_valid,
  output logic [6:0]   b_index,
  output logic [23:0]  b_data,
  input  logic         clear,
  input  logic [8:0]   clear_addr,
  input  logic         host_rd,
  input  logic [8:0]   host_addr,
  output logic [31:0]  host_rdata,
  output logic         host_rvalid,
  input  logic         bist_mode,
  input  logic [14:0]  bist_bus,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam int ERRORS = 72;
  localparam int PHASES = 11;
  localparam int LAST_SLOT = 43;
  localparam int LAST_COUNT = (ERRORS - 1) * PHASES + LAST_SLOT;
  localparam int LAST_WINDOW = LAST_COUNT / PHASES;
  localparam logic [3:0] LAST_PHASE = 4'(LAST_COUNT % PHASES);
  localparam logic [3:0] LAST_STAGE = 4'(LAST_WINDOW / 6);
  localparam logic [2:0] LAST_REF = 3'(LAST_WINDOW % 6);

  localparam logic [2:0] WORD_KF = 3'd0;
  localparam logic [2:0] WORD_KB = 3'd1;
  localparam logic [2:0] WORD_F = 3'd2;
  localparam logic [2:0] WORD_B = 3'd3;
  localparam logic [2:0] WORD_PSD = 3'd4;
  localparam logic [2:0] WORD_GD = 3'd5;
  localparam logic [2:0] WORD_VD = 3'd6;

  localparam logic [2:0] SOURCE_RESULT = 3'd0;
  localparam logic [2:0] SOURCE_QUOTIENT = 3'd1;
  localparam logic [2:0] SOURCE_PSI = 3'd2;
  localparam logic [2:0] SOURCE_GAMMA = 3'd3;
  localparam logic [2:0] SOURCE_ZERO = 3'd4;
  localparam logic [2:0] SOURCE_ONE = 3'd5;
  localparam logic [2:0] SOURCE_GAMMA_ONE = 3'd6;

  localparam logic [2:0] LIMIT_24 = 3'd0;
  localparam logic [2:0] LIMIT_NONE = 3'd1;
  localparam logic [2:0] LIMIT_32 = 3'd2;
  localparam logic [2:0] LIMIT_ENERGY = 3'd3;
  localparam logic [2:0] LIMIT_GAMMA = 3'd4;

  localparam logic [30:0] GAMMA_ONE = 31'h40000000;
  localparam logic [30:0] GAMMA_MIN = 31'h00004000;

  // Booth multiplier, whose constant row is the sum of -2^(2 j + 32) over the digits, modulo 2^56
  localparam int DIGITS = 12;
  localparam int ROWS = DIGITS + 1;
  localparam int LEVELS = 5;
  localparam logic [55:0] ROW_CONSTANT = 56'hAAAAAB00000000;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = (count / 3) * 2 + (count % 3);
    end
    return count;
  endfunction

  logic              busy;
  logic [3:0]        phase;
  logic [2:0]        head_ref;
  logic [3:0]        head_stage;
  logic              last_cycle;
  logic              begin_update;
  logic [3:0]        forget_shift;

  logic [3:0]        slot_valid;
  logic [3:0][6:0]   slot_index;

  logic [5:0][23:0]  eta_ctx;
  logic [5:0][23:0]  psi_ctx;
  logic [5:0][30:0]  gamma_ctx;

  logic [1:0][23:0]  u_hold;
  logic [2:0][23:0]  t_hold;
  logic [25:0]       vm_hold;
  logic [31:0]       word_hold;
  logic [31:0]       energy_shift;
  logic [4:0]        pf_hold;
  logic [4:0]        pb_hold;
  logic [5:0]        vdp_hold;

  logic [5:0]        read_plan;
  logic [8:0]        read_addr;
  logic [8:0]        engine_raddr;
  logic [8:0]        write_plan;
  logic [8:0]        write_addr;
  logic              engine_we;
  logic [2:0]        clear_source;
  logic              re_q;
  logic [8:0]        raddr_q;
  logic              we_q;
  logic [8:0]        waddr_q;
  logic [2:0]        source_q;
  logic [31:0]       wdata;
  logic [31:0]       rdata;

  logic              host_pending;
  logic [8:0]        host_addr_q;
  logic              host_issue;
  logic [1:0]        host_stage;

  logic              recip_valid;
  logic              recip_ready;
  logic [23:0]       recip_mant;
  logic [4:0]        recip_exp;

  logic [31:0]       operand_a_next;
  logic [23:0]       operand_b_next;
  logic [6:0]        shift_next;
  logic [32:0]       addend_next;
  logic [2:0]        limit_next;
  logic              negate_next;
  logic [32:0]       energy_decay;

  logic signed [31:0] operand_a;
  logic signed [23:0] operand_b;
  logic [24:0]        recode;
  logic [32:0]        wide_a;
  logic [11:0]        negative;
  logic [12:0]        carry_bits;
  logic [11:0][32:0]  selected;
  logic [32:0]        pick;
  logic [57:0]        row_bits;
  logic [57:0]        placed;
  logic [55:0]        rows [0:12];
  logic [55:0]        next_rows [0:12];
  logic [55:0]        partial_sum;
  logic [55:0]        partial_carry;
  logic signed [55:0] product_q;
  logic [6:0]         shift_q;
  logic signed [63:0] shifted;
  logic               shifted_high;
  logic               shifted_low;
  logic [33:0]        scaled_q;
  logic [32:0]        addend_q;
  logic [2:0]         limit_q;
  logic               negate_q;
  logic [35:0]        sum;
  logic [34:0]        total;
  logic [2:0]         total_limit;
  logic [31:0]        result_next;
  logic [31:0]        result_q;

  // stage of each distance back from the head window
  function automatic logic [7:0] stage_at(input logic [2:0] ref_head, input logic [3:0] stage_head, input logic [1:0] back);
    logic       borrow;
    logic [2:0] ref_now;
    logic [3:0] stage_now;
    logic       valid;
    borrow = ref_head < {1'b0, back};
    ref_now = borrow ? ref_head + 3'd6 - {1'b0, back} : ref_head - {1'b0, back};
    stage_now = stage_head - {3'd0, borrow};
    valid = !(borrow && (stage_head == 4'd0)) && (stage_now < 4'd12);
    return {valid, {ref_now, 3'd0} + {1'b0, ref_now, 2'd0} + {3'd0, stage_now}};
  endfunction

  always_comb begin
    for (int back = 0; back < 4; back++) begin
      {slot_valid[back], slot_index[back]} = stage_at(head_ref, head_stage, 2'(back));
    end
  end

  // Each stage (r, m) is one instance of a fixed 44-cycle program that issues one
  // multiply in each of 11 phases. Stage j = 6 m + r starts 11 j cycles after start,
  // so the multiplier is busy every cycle and a reference sees its next stage 66
  // cycles after the last one. An event at program slot s of stage j falls in window
  // j + s div 11 at phase s mod 11, and finds its stage by that distance back from the
  // head window. A multiply issued at slot c has its result in result_q at slot c + 6,
  // and a read requested at slot c is in rdata at slot c + 3.
  //
  //   issue   t 1, u 3, eta_next 6, B' 7, psi_next 10, F' 11, KF' 19, vm 27, wm 31,
  //           gamma_next 35, KB' 37
  //   read    GD 0, PSD 2, KF 3, B 6, KB 7, F 9, PSD 10, VD 16, KF 19, KB 37
  //   write   GD 4, PSD 12, B 13, F 17, KF 25, VD 33, KB 43 (macro edge)
  //   other   energies to the reciprocal 13 and 17, RB 27 and RF 31 back, b_k 12

  // schedule counters
  assign begin_update = !busy && start && !clear;
  assign last_cycle = busy && (head_stage == LAST_STAGE) && (head_ref == LAST_REF) && (phase == LAST_PHASE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= '0;
      head_ref <= '0;
      head_stage <= '0;
      forget_shift <= '0;
      done <= 1'b0;
    end else begin
      done <= last_cycle;
      if (!busy) begin
        phase <= '0;
        head_ref <= '0;
        head_stage <= '0;
        if (begin_update) begin
          busy <= 1'b1;
          forget_shift <= lshift;
        end
      end else if (last_cycle) begin
        busy <= 1'b0;
      end else if (phase == 4'(PHASES - 1)) begin
        phase <= '0;
        if (head_ref == 3'd5) begin
          head_ref <= '0;
          head_stage <= head_stage + 4'd1;
        end else begin
          head_ref <= head_ref + 3'd1;
        end
      end else begin
        phase <= phase + 4'd1;
      end
    end
  end

  // reference context, rotated at each window so that entry 0 is the head stage's reference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eta_ctx <= '0;
      psi_ctx <= '0;
      gamma_ctx <= '0;
    end else if (!busy) begin
      if (begin_update) begin
        for (int r = 0; r < 6; r++) begin
          eta_ctx[r] <= x_ref[24 * r +: 24];
          psi_ctx[r] <= x_ref[24 * r +: 24];
          gamma_ctx[r] <= GAMMA_ONE;
        end
      end
    end else if (phase == 4'(PHASES - 1)) begin
      for (int r = 0; r < 6; r++) begin
        eta_ctx[r] <= eta_ctx[(r + 1) % 6];
        psi_ctx[r] <= psi_ctx[(r + 1) % 6];
        gamma_ctx[r] <= gamma_ctx[(r + 1) % 6];
      end
    end else begin
      if ((phase == 4'd1) && slot_valid[1]) begin
        eta_ctx[5] <= result_q[23:0];
      end
      if ((phase == 4'd5) && slot_valid[1]) begin
        psi_ctx[5] <= result_q[23:0];
      end
      if ((phase == 4'd8) && slot_valid[3]) begin
        gamma_ctx[3] <= result_q[30:0];
      end
    end
  end

  // values held between the multiplies of one stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_hold <= '0;
      t_hold <= '0;
      vm_hold <= '0;
      word_hold <= '0;
      energy_shift <= '0;
      pf_hold <= '0;
      pb_hold <= '0;
      vdp_hold <= '0;
    end else begin
      if (phase == 4'd9) begin
        u_hold[1] <= u_hold[0];
        u_hold[0] <= result_q[23:0];
      end
      if (phase == 4'd7) begin
        t_hold[2] <= t_hold[1];
        t_hold[1] <= t_hold[0];
        t_hold[0] <= result_q[23:0];
      end
      if (phase == 4'd0) begin
        vm_hold <= result_q[25:0];
      end
      if ((phase == 4'd5) || (phase == 4'd1) || (phase == 4'd9)) begin
        word_hold <= rdata;
      end
      if ((phase == 4'd1) || (phase == 4'd9)) begin
        energy_shift <= rdata >> forget_shift;
      end
      if ((phase == 4'd9) && recip_ready) begin
        pf_hold <= recip_exp;
      end
      if ((phase == 4'd5) && recip_ready) begin
        pb_hold <= recip_exp;
      end
      if (phase == 4'd8) begin
        vdp_hold <= rdata[31:26];
      end
    end
  end

  // state reads {used, word, back}
  always_comb begin
    case (phase)
      4'd0: read_plan = {1'b1, WORD_GD, 2'd0};
      4'd2: read_plan = {1'b1, WORD_PSD, 2'd0};
      4'd3: read_plan = {1'b1, WORD_KF, 2'd0};
      4'd4: read_plan = {1'b1, WORD_KB, 2'd3};
      4'd5: read_plan = {1'b1, WORD_VD, 2'd1};
      4'd6: read_plan = {1'b1, WORD_B, 2'd0};
      4'd7: read_plan = {1'b1, WORD_KB, 2'd0};
      4'd8: read_plan = {1'b1, WORD_KF, 2'd1};
      4'd9: read_plan = {1'b1, WORD_F, 2'd0};
      4'd10: read_plan = {1'b1, WORD_PSD, 2'd0};
      default: read_plan = {1'b0, WORD_KF, 2'd0};
    endcase
  end

  assign read_addr = {6'd0, read_plan[4:2]} * 9'd72 + {2'd0, slot_index[read_plan[1:0]]};

  // idle slots read word 511, which no update writes
  assign engine_raddr = (read_plan[5] && slot_valid[read_plan[1:0]]) ? read_addr : 9'd511;

  // state writes {used, word, back, source}, one cycle ahead of the macro edge
  always_comb begin
    case (phase)
      4'd0: write_plan = {1'b1, WORD_PSD, 2'd1, SOURCE_PSI};
      4'd1: write_plan = {1'b1, WORD_B, 2'd1, SOURCE_RESULT};
      4'd2: write_plan = {1'b1, WORD_KF, 2'd2, SOURCE_RESULT};
      4'd3: write_plan = {1'b1, WORD_GD, 2'd0, SOURCE_GAMMA};
      4'd5: write_plan = {1'b1, WORD_F, 2'd1, SOURCE_RESULT};
      4'd9: write_plan = {1'b1, WORD_KB, 2'd3, SOURCE_RESULT};
      4'd10: write_plan = {1'b1, WORD_VD, 2'd2, SOURCE_QUOTIENT};
      default: write_plan = {1'b0, WORD_KF, 2'd0, SOURCE_ZERO};
    endcase
  end

  assign write_addr = {6'd0, write_plan[7:5]} * 9'd72 + {2'd0, slot_index[write_plan[4:3]]};
  assign engine_we = busy && write_plan[8] && slot_valid[write_plan[4:3]];

  // clear values by word
  always_comb begin
    if ((clear_addr >= 9'd144) && (clear_addr < 9'd288)) begin
      clear_source = SOURCE_ONE;
    end else if ((clear_addr >= 9'd360) && (clear_addr < 9'd432)) begin
      clear_source = SOURCE_GAMMA_ONE;
    end else begin
      clear_source = SOURCE_ZERO;
    end
  end

  // host reads wait for the end of an update
  assign host_issue = !busy && (host_rd || host_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_addr_q <= '0;
      host_stage <= '0;
      host_rvalid <= 1'b0;
    end else begin
      if (host_rd) begin
        host_addr_q <= host_addr;
      end
      host_pending <= busy && (host_rd || host_pending);
      host_stage <= {host_stage[0], host_issue};
      host_rvalid <= host_stage[1];
    end
  end

  assign host_rdata = host_rvalid ? rdata : 32'd0;

  // memory ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_q <= 1'b0;
      raddr_q <= '0;
      we_q <= 1'b0;
      waddr_q <= '0;
      source_q <= SOURCE_ZERO;
    end else begin
      if (busy) begin
        re_q <= 1'b1;
        raddr_q <= engine_raddr;
      end else begin
        re_q <= host_issue;
        raddr_q <= host_rd ? host_addr : host_addr_q;
      end
      if (clear) begin
        we_q <= 1'b1;
        waddr_q <= clear_addr;
        source_q <= clear_source;
      end else begin
        we_q <= engine_we;
        waddr_q <= write_addr;
        source_q <= write_plan[2:0];
      end
    end
  end

  always_comb begin
    case (source_q)
      SOURCE_RESULT: wdata = result_q;
      SOURCE_QUOTIENT: wdata = {1'b0, pb_hold, result_q[25:0]};
      SOURCE_PSI: wdata = {{8{psi_ctx[5][23]}}, psi_ctx[5]};
      SOURCE_GAMMA: wdata = {1'b0, gamma_ctx[0]};
      SOURCE_ONE: wdata = 32'd1;
      SOURCE_GAMMA_ONE: wdata = {1'b0, GAMMA_ONE};
      default: wdata = 32'd0;
    endcase
  end

  sram_tp_512x32 u_state (
    .clk        (clk),
    .we         (we_q),
    .waddr      (waddr_q),
    .wdata      (wdata),
    .re         (re_q),
    .raddr      (raddr_q),
    .rdata      (rdata),
    .bist_mode  (bist_mode),
    .bist_bus   (bist_bus),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  // energies reach the reciprocal 4 and 7 cycles apart, which its loop allows
  assign recip_valid = busy && ((phase == 4'd2) || (phase == 4'd6)) && slot_valid[1];

  reciprocal u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (recip_valid),
    .energy    (result_q),
    .out_valid (recip_ready),
    .mant      (recip_mant),
    .exp       (recip_exp)
  );

  // backward error to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_index <= '0;
      b_data <= '0;
    end else begin
      b_valid <= busy && (phase == 4'd1) && slot_valid[1];
      if (phase == 4'd1) begin
        b_index <= slot_index[1];
        b_data <= psi_ctx[5];
      end
    end
  end

  // operands by issue phase
  always_comb begin
    case (phase)
      // u eta, forward energy
      4'd0: begin
        operand_a_next = {{8{u_hold[0][23]}}, u_hold[0]};
        operand_b_next = eta_ctx[5];
      end
      // gamma psi
      4'd1: begin
        operand_a_next = {1'b0, gamma_ctx[0]};
        operand_b_next = psi_ctx[0];
      end
      // vm t, conversion factor
      4'd2: begin
        operand_a_next = {{6{vm_hold[25]}}, vm_hold};
        operand_b_next = t_hold[2];
      end
      // GD eta
      4'd3: begin
        operand_a_next = rdata;
        operand_b_next = eta_ctx[0];
      end
      // wm psi_next, backward coefficient
      4'd4: begin
        operand_a_next = result_q;
        operand_b_next = psi_ctx[3];
      end
      // RB t
      4'd5: begin
        operand_a_next = {8'd0, recip_mant};
        operand_b_next = t_hold[1];
      end
      // KF PSD
      4'd6: begin
        operand_a_next = rdata;
        operand_b_next = word_hold[23:0];
      end
      // t psi, backward energy
      4'd7: begin
        operand_a_next = result_q;
        operand_b_next = psi_ctx[0];
      end
      // VD eta_next, forward coefficient
      4'd8: begin
        operand_a_next = {{6{rdata[25]}}, rdata[25:0]};
        operand_b_next = eta_ctx[5];
      end
      // RF u
      4'd9: begin
        operand_a_next = {8'd0, recip_mant};
        operand_b_next = u_hold[1];
      end
      // KB eta
      default: begin
        operand_a_next = rdata;
        operand_b_next = eta_ctx[0];
      end
    endcase
  end

  // shift before rounding, s + 7, one cycle ahead of the shifter
  always_comb begin
    case (phase)
      4'd0: shift_next = 7'd28;
      4'd1: shift_next = 7'd34;
      4'd2: shift_next = 7'd29;
      4'd3: shift_next = 7'd37;
      4'd4: shift_next = {2'd0, pb_hold} + 7'd1;
      4'd5: shift_next = 7'd37;
      4'd6: shift_next = {2'd0, pf_hold} + 7'd4;
      4'd7: shift_next = 7'd28;
      4'd8: shift_next = 7'd34;
      4'd9: shift_next = 7'd29;
      default: shift_next = {1'b0, vdp_hold} + 7'd4;
    endcase
  end

  // addend, sign and limit by phase of the shifter
  assign energy_decay = {1'b0, word_hold} - {1'b0, energy_shift};

  always_comb begin
    addend_next = '0;
    negate_next = 1'b0;
    case (phase)
      // KF update
      4'd0: begin
        addend_next = {rdata[31], rdata};
        negate_next = 1'b1;
        limit_next = LIMIT_32;
      end
      // wm
      4'd1: begin
        limit_next = LIMIT_NONE;
      end
      // psi_next
      4'd2: begin
        addend_next = {rdata[31], rdata};
        limit_next = LIMIT_24;
      end
      // forward energy
      4'd3: begin
        addend_next = energy_decay;
        limit_next = LIMIT_ENERGY;
      end
      // t
      4'd4: begin
        limit_next = LIMIT_24;
      end
      // conversion factor
      4'd5: begin
        addend_next = {2'd0, gamma_ctx[3]};
        negate_next = 1'b1;
        limit_next = LIMIT_GAMMA;
      end
      // u
      4'd6: begin
        limit_next = LIMIT_24;
      end
      // KB update
      4'd7: begin
        addend_next = {rdata[31], rdata};
        negate_next = 1'b1;
        limit_next = LIMIT_32;
      end
      // vm
      4'd8: begin
        limit_next = LIMIT_NONE;
      end
      // eta_next
      4'd9: begin
        addend_next = {{9{eta_ctx[0][23]}}, eta_ctx[0]};
        limit_next = LIMIT_24;
      end
      // backward energy
      default: begin
        addend_next = energy_decay;
        limit_next = LIMIT_ENERGY;
      end
    endcase
  end

  // Radix-4 Booth digits of B select 0, A or 2A, inverted when negative. Each row's sign
  // extension is replaced by an inverted top bit and one constant row, and the +1 of a
  // negative row rides in the free low bits of the next row (the last one in the constant).
  assign recode = {operand_b, 1'b0};
  assign wide_a = {operand_a[31], operand_a};
  assign carry_bits = {negative, 1'b0};

  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      negative[j] = recode[2 * j + 2];
      if ((recode[2 * j +: 3] == 3'b011) || (recode[2 * j +: 3] == 3'b100)) begin
        selected[j] = {wide_a[31:0], 1'b0} ^ {33{negative[j]}};
      end else if (recode[2 * j] ^ recode[2 * j + 1]) begin
        selected[j] = wide_a ^ {33{negative[j]}};
      end else begin
        selected[j] = {33{negative[j]}};
      end
    end
  end

  // carry-save reduction, 13 rows to 2 in five levels of full adders
  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      pick = selected[j];
      row_bits = '0;
      row_bits[34:2] = {~pick[32], pick[31:0]};
      row_bits[0] = carry_bits[j];
      placed = row_bits << (2 * j);
      rows[j] = placed[57:2];
    end
    rows[DIGITS] = ROW_CONSTANT;
    rows[DIGITS][2 * DIGITS - 2] = negative[DIGITS - 1];
    for (int level = 0; level < LEVELS; level++) begin
      for (int t = 0; t < rows_after(level) / 3; t++) begin
        next_rows[2 * t] = rows[3 * t] ^ rows[3 * t + 1] ^ rows[3 * t + 2];
        next_rows[2 * t + 1] = ((rows[3 * t] & rows[3 * t + 1]) | (rows[3 * t] & rows[3 * t + 2]) | (rows[3 * t + 1] & rows[3 * t + 2])) << 1;
      end
      for (int p = 0; p < rows_after(level) % 3; p++) begin
        next_rows[2 * (rows_after(level) / 3) + p] = rows[3 * (rows_after(level) / 3) + p];
      end
      for (int j = rows_after(level + 1); j < ROWS; j++) begin
        next_rows[j] = '0;
      end
      for (int j = 0; j < ROWS; j++) begin
        rows[j] = next_rows[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
      partial_sum <= '0;
      partial_carry <= '0;
      product_q <= '0;
      shift_q <= '0;
    end else begin
      operand_a <= operand_a_next;
      operand_b <= operand_b_next;
      partial_sum <= rows[0];
      partial_carry <= rows[1];
      product_q <= partial_sum + partial_carry;
      shift_q <= shift_next;
    end
  end

  // Shift so that rounding is (q + 1) div 2, then clamp q to the range whose rounded
  // value fits 32 bits. This gives the inner sat32 of the coefficient updates exactly
  // and changes no other result, since those saturate lower or never reach the bounds.
  assign shifted = $signed({product_q, 8'd0}) >>> shift_q;
  assign shifted_high = !shifted[63] && ((shifted[62:32] != 31'd0) || (shifted[31:0] == 32'hFFFFFFFF));
  assign shifted_low = shifted[63] && (!(&shifted[62:33]) || (!shifted[32] && (shifted[31:0] != 32'hFFFFFFFF)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_q <= '0;
      addend_q <= '0;
      limit_q <= LIMIT_24;
      negate_q <= 1'b0;
    end else begin
      if (shifted_high) begin
        scaled_q <= 34'h0FFFFFFFE;
      end else if (shifted_low) begin
        scaled_q <= 34'h2FFFFFFFF;
      end else begin
        scaled_q <= shifted[33:0];
      end
      addend_q <= addend_next;
      limit_q <= limit_next;
      negate_q <= negate_next;
    end
  end

  // round and add: (2 x + q + 1) div 2, or (2 x - q) div 2 when negated
  assign sum = {{2{addend_q[32]}}, addend_q, 1'b1} + ({{2{scaled_q[33]}}, scaled_q} ^ {36{negate_q}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
      total_limit <= LIMIT_24;
    end else begin
      total <= sum[35:1];
      total_limit <= limit_q;
    end
  end

  // limit
  always_comb begin
    result_next = total[31:0];
    case (total_limit)
      LIMIT_24: begin
        if (total[34] && !(&total[33:23])) begin
          result_next = 32'hFF800000;
        end else if (!total[34] && (|total[33:23])) begin
          result_next = 32'h007FFFFF;
        end else begin
          result_next = {{8{total[23]}}, total[23:0]};
        end
      end
      // wm and vm always fit 26 bits, since |u| and |t| are at most 2^23 and R stays below 2^23
      LIMIT_NONE: begin
        result_next = total[31:0];
      end
      LIMIT_32: begin
        if (total[34] && !(&total[33:31])) begin
          result_next = 32'h80000000;
        end else if (!total[34] && (|total[33:31])) begin
          result_next = 32'h7FFFFFFF;
        end
      end
      LIMIT_ENERGY: begin
        if (total[34] || (total[33:0] == 34'd0)) begin
          result_next = 32'd1;
        end else if (|total[33:32]) begin
          result_next = 32'hFFFFFFFF;
        end
      end
      default: begin
        if (total[34] || (total[33:14] == 20'd0)) begin
          result_next = {1'b0, GAMMA_MIN};
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_q <= '0;
    end else begin
      result_q <= result_next;
    end
  end

endmodule
