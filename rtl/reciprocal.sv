module reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] energy,
  output logic        out_valid,
  output logic [23:0] mant,
  output logic [4:0]  exp
);

  // Booth multiplier, whose constant row is the sum of -2^(2 j + 25) over the digits, modulo 2^48
  localparam int DIGITS = 13;
  localparam int ROWS = DIGITS + 1;
  localparam int LEVELS = 6;
  localparam logic [47:0] ROW_CONSTANT = 48'h555556000000;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = (count / 3) * 2 + (count % 3);
    end
    return count;
  endfunction

  logic [4:0]  lead;
  logic [31:0] normalized;
  logic        norm_valid;
  logic [23:0] norm_m;
  logic [4:0]  norm_p;
  logic [23:0] seed;

  logic        x_valid;
  logic [1:0]  x_pass;
  logic [23:0] x_a;
  logic [23:0] x_b;
  logic [23:0] x_m;
  logic [4:0]  x_p;

  logic        m1_valid;
  logic [1:0]  m1_pass;
  logic [23:0] m1_m;
  logic [23:0] m1_y;
  logic [4:0]  m1_p;
  logic [26:0] recode;
  logic [25:0] wide_a;
  logic [12:0] negative;
  logic [13:0] carry_bits;
  logic [12:0][25:0] selected;
  logic [25:0] pick;
  logic [49:0] row_bits;
  logic [49:0] placed;
  logic [47:0] rows [0:13];
  logic [47:0] next_rows [0:13];
  logic [47:0] m1_sum;
  logic [47:0] m1_carry;
  logic [47:0] product;

  logic        m2_valid;
  logic [1:0]  m2_pass;
  logic [23:0] m2_m;
  logic [23:0] m2_y;
  logic [4:0]  m2_p;
  logic [23:0] m2_prod;
  logic        loop_back;
  logic [24:0] correction;

  // normalize
  always_comb begin
    lead = 5'd0;
    for (int i = 1; i < 32; i++) begin
      if (energy[i]) begin
        lead = i[4:0];
      end
    end
  end

  assign normalized = energy << (5'd31 - lead);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
      norm_m <= '0;
      norm_p <= '0;
    end else begin
      norm_valid <= in_valid;
      norm_m <= normalized[31:8];
      norm_p <= lead;
    end
  end

  // seed, 2^31 div (129 + 2i), halved with rounding
  always_comb begin
    case (norm_m[22:17])
      6'd0: seed = 24'd8323580;
      6'd1: seed = 24'd8196502;
      6'd2: seed = 24'd8073247;
      6'd3: seed = 24'd7953643;
      6'd4: seed = 24'd7837532;
      6'd5: seed = 24'd7724761;
      6'd6: seed = 24'd7615190;
      6'd7: seed = 24'd7508684;
      6'd8: seed = 24'd7405116;
      6'd9: seed = 24'd7304366;
      6'd10: seed = 24'd7206321;
      6'd11: seed = 24'd7110873;
      6'd12: seed = 24'd7017920;
      6'd13: seed = 24'd6927367;
      6'd14: seed = 24'd6839120;
      6'd15: seed = 24'd6753093;
      6'd16: seed = 24'd6669204;
      6'd17: seed = 24'd6587373;
      6'd18: seed = 24'd6507526;
      6'd19: seed = 24'd6429592;
      6'd20: seed = 24'd6353502;
      6'd21: seed = 24'd6279192;
      6'd22: seed = 24'd6206600;
      6'd23: seed = 24'd6135668;
      6'd24: seed = 24'd6066338;
      6'd25: seed = 24'd5998558;
      6'd26: seed = 24'd5932275;
      6'd27: seed = 24'd5867442;
      6'd28: seed = 24'd5804010;
      6'd29: seed = 24'd5741935;
      6'd30: seed = 24'd5681174;
      6'd31: seed = 24'd5621685;
      6'd32: seed = 24'd5563429;
      6'd33: seed = 24'd5506368;
      6'd34: seed = 24'd5450466;
      6'd35: seed = 24'd5395688;
      6'd36: seed = 24'd5341999;
      6'd37: seed = 24'd5289369;
      6'd38: seed = 24'd5237765;
      6'd39: seed = 24'd5187159;
      6'd40: seed = 24'd5137521;
      6'd41: seed = 24'd5088824;
      6'd42: seed = 24'd5041041;
      6'd43: seed = 24'd4994148;
      6'd44: seed = 24'd4948119;
      6'd45: seed = 24'd4902931;
      6'd46: seed = 24'd4858560;
      6'd47: seed = 24'd4814986;
      6'd48: seed = 24'd4772186;
      6'd49: seed = 24'd4730140;
      6'd50: seed = 24'd4688829;
      6'd51: seed = 24'd4648233;
      6'd52: seed = 24'd4608334;
      6'd53: seed = 24'd4569114;
      6'd54: seed = 24'd4530556;
      6'd55: seed = 24'd4492644;
      6'd56: seed = 24'd4455360;
      6'd57: seed = 24'd4418691;
      6'd58: seed = 24'd4382620;
      6'd59: seed = 24'd4347133;
      6'd60: seed = 24'd4312216;
      6'd61: seed = 24'd4277856;
      6'd62: seed = 24'd4244039;
      6'd63: seed = 24'd4210752;
      default: seed = 24'd0;
    endcase
  end

  // One multiplier serves the four dependent passes (d = m y, then y = y c, twice), and
  // a pass takes three cycles around this loop. A new input must therefore never follow
  // an earlier one by exactly 3, 6 or 9 cycles, since it would meet that input's return
  // to the operand registers. The latency is 14 cycles for every input.
  assign loop_back = m2_valid && (m2_pass != 2'd3);
  assign correction = 25'h1000000 - {1'b0, m2_prod};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_pass <= '0;
      x_a <= '0;
      x_b <= '0;
      x_m <= '0;
      x_p <= '0;
    end else if (loop_back) begin
      x_valid <= 1'b1;
      x_pass <= m2_pass + 2'd1;
      x_m <= m2_m;
      x_p <= m2_p;
      if (m2_pass[0]) begin
        x_a <= m2_m;
        x_b <= m2_prod;
      end else begin
        x_a <= m2_y;
        x_b <= correction[23:0];
      end
    end else begin
      x_valid <= norm_valid;
      x_pass <= 2'd0;
      x_a <= norm_m;
      x_b <= seed;
      x_m <= norm_m;
      x_p <= norm_p;
    end
  end

  // Radix-4 Booth digits of b select 0, a or 2a, inverted when negative. Each row's sign
  // extension is replaced by an inverted top bit and one constant row, and the +1 of a
  // negative row rides in the free low bits of the next row. The top digit is never negative.
  assign recode = {2'b00, x_b, 1'b0};
  assign wide_a = {2'b00, x_a};
  assign carry_bits = {negative, 1'b0};

  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      negative[j] = recode[2 * j + 2];
      if ((recode[2 * j +: 3] == 3'b011) || (recode[2 * j +: 3] == 3'b100)) begin
        selected[j] = {wide_a[24:0], 1'b0} ^ {26{negative[j]}};
      end else if (recode[2 * j] ^ recode[2 * j + 1]) begin
        selected[j] = wide_a ^ {26{negative[j]}};
      end else begin
        selected[j] = {26{negative[j]}};
      end
    end
  end

  // carry-save reduction, 14 rows to 2 in six levels of full adders
  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      pick = selected[j];
      row_bits = '0;
      row_bits[27:2] = {~pick[25], pick[24:0]};
      row_bits[0] = carry_bits[j];
      placed = row_bits << (2 * j);
      rows[j] = placed[49:2];
    end
    rows[DIGITS] = ROW_CONSTANT;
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
      m1_valid <= 1'b0;
      m1_pass <= '0;
      m1_m <= '0;
      m1_y <= '0;
      m1_p <= '0;
      m1_sum <= '0;
      m1_carry <= '0;
    end else begin
      m1_valid <= x_valid;
      m1_pass <= x_pass;
      m1_m <= x_m;
      m1_y <= x_b;
      m1_p <= x_p;
      m1_sum <= rows[0];
      m1_carry <= rows[1];
    end
  end

  // product, divided by 2^23
  assign product = m1_sum + m1_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
      m2_pass <= '0;
      m2_m <= '0;
      m2_y <= '0;
      m2_p <= '0;
      m2_prod <= '0;
    end else begin
      m2_valid <= m1_valid;
      m2_pass <= m1_pass;
      m2_m <= m1_m;
      m2_y <= m1_y;
      m2_p <= m1_p;
      m2_prod <= product[46:23];
    end
  end

  // The second step leaves y below 2^23 for every mantissa (checked over all 2^23 of
  // them), so the limit R = min(y, 2^23) never applies and is not built.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      mant <= '0;
      exp <= '0;
    end else begin
      out_valid <= m2_valid && (m2_pass == 2'd3);
      mant <= m2_prod;
      exp <= m2_p;
    end
  end

endmodule
