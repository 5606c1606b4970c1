module output_combine #(
  parameter int N_LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    out_valid,
  input  logic [1:0]              out_spk,
  input  logic [N_LANES*48-1:0]   lane_acc,
  output logic [95:0]             spk_words,
  output logic                    out_ready,
  output logic                    evt_sat
);

  localparam logic [50:0] ROUND_BIAS = 51'd1 << 13;

  logic        valid_q;
  logic [1:0]  speaker;
  logic [47:0] lane_q [0:N_LANES-1];
  logic        adding;
  logic [2:0]  count;
  logic        store;
  logic [50:0] sum;
  logic [50:0] sum_base;
  logic [47:0] addend;
  logic        clamp;
  logic [23:0] word;

  // lane sums, registered at the input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      speaker <= '0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        lane_q[lane] <= '0;
      end
    end else begin
      valid_q <= out_valid;
      if (out_valid) begin
        speaker <= out_spk;
        for (int lane = 0; lane < N_LANES; lane++) begin
          lane_q[lane] <= lane_acc[48 * lane +: 48];
        end
      end
    end
  end

  // one lane a cycle, which is enough because the next speaker arrives at least 14 cycles later
  assign addend = lane_q[count];
  assign sum_base = (count == 3'd0) ? ROUND_BIAS : sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adding <= 1'b0;
      count <= '0;
      store <= 1'b0;
      sum <= '0;
    end else begin
      store <= 1'b0;
      if (valid_q) begin
        adding <= 1'b1;
        count <= '0;
      end else if (adding) begin
        sum <= sum_base + {{3{addend[47]}}, addend};
        if (count == 3'(N_LANES - 1)) begin
          adding <= 1'b0;
          store <= 1'b1;
        end else begin
          count <= count + 3'd1;
        end
      end
    end
  end

  // the round bias went in with the first lane, so only the clamp is left
  assign clamp = (sum[50:37] != {14{1'b0}}) && (sum[50:37] != {14{1'b1}});
  assign word = clamp ? {sum[50], {23{~sum[50]}}} : sum[37:14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spk_words <= '0;
      out_ready <= 1'b0;
      evt_sat <= 1'b0;
    end else begin
      out_ready <= 1'b0;
      evt_sat <= 1'b0;
      if (store) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (speaker == 2'(slot)) begin
            spk_words[24 * slot +: 24] <= word;
          end
        end
        out_ready <= (speaker == 2'd3);
        evt_sat <= clamp;
      end
    end
  end

endmodule
