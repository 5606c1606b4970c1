module mbist_collar (
  input  logic        clk,
  input  logic        bist_clear,
  input  logic [14:0] bist_bus,
  input  logic [31:0] capture,
  output logic [8:0]  bist_addr,
  output logic [31:0] bist_din,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic        bist_fail
);

  logic [14:0] bus_q;
  logic [1:0]  compare_delay;
  logic [1:0]  expect_delay;
  logic        mismatch;

  // controller bus, registered at the macro
  always_ff @(posedge clk or negedge bist_clear) begin
    if (!bist_clear) begin
      bus_q <= '0;
    end else begin
      bus_q <= bist_bus;
    end
  end

  assign bist_addr = bus_q[8:0];
  assign bist_men = bus_q[9];
  assign bist_wen = bus_q[10];
  assign bist_ren = bus_q[11];
  assign bist_din = {32{bus_q[12]}};

  // the macro reads one edge after bus_q and the capture register takes the data one edge later
  always_ff @(posedge clk or negedge bist_clear) begin
    if (!bist_clear) begin
      compare_delay <= '0;
      expect_delay <= '0;
    end else begin
      compare_delay <= {compare_delay[0], bus_q[14]};
      expect_delay <= {expect_delay[0], bus_q[13]};
    end
  end

  assign mismatch = capture != {32{expect_delay[1]}};

  // sticky fail
  always_ff @(posedge clk or negedge bist_clear) begin
    if (!bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_delay[1] && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
