module tb_reciprocal;

  localparam int LATENCY = 14;
  localparam int MAX_VECTORS = 65536;
  localparam logic [31:0] SWEEP_FIRST = 32'h00800000;
  localparam logic [31:0] SWEEP_END = 32'h01000000;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [31:0] energy;
  logic        out_valid;
  logic [23:0] mant;
  logic [4:0]  exp;

  logic [39:0] stimulus [0:MAX_VECTORS-1];
  logic [31:0] expected [0:MAX_VECTORS-1];
  longint      issue_cycle [0:MAX_VECTORS-1];
  int          vectors;
  int          group;
  int          sweep;
  int          sweep_file;
  int          issued;
  int          received;
  int          errors;
  longint      cycle;
  logic [31:0] sweep_energy;
  logic [31:0] got;

  reciprocal dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .energy    (energy),
    .out_valid (out_valid),
    .mant      (mant),
    .exp       (exp)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // outputs in order, at exactly the stated latency
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      got = {3'd0, exp, mant};
      if (received >= issued) begin
        errors = errors + 1;
        $display("ERROR unexpected output %08x at cycle %0d", got, cycle);
      end else if (cycle != issue_cycle[received % MAX_VECTORS] + LATENCY) begin
        errors = errors + 1;
        $display("ERROR output %0d at cycle %0d, expected cycle %0d", received, cycle, issue_cycle[received % MAX_VECTORS] + LATENCY);
      end else if (sweep != 0) begin
        $fwrite(sweep_file, "%u", got);
      end else if (got !== expected[received]) begin
        errors = errors + 1;
        if (errors < 20) begin
          $display("ERROR energy %08x got p=%0d R=%06x expected p=%0d R=%06x", stimulus[received][31:0], got[28:24], got[23:0], expected[received][28:24], expected[received][23:0]);
        end
      end
      received = received + 1;
    end
  end

  task automatic issue(input logic [31:0] value);
    in_valid = 1'b1;
    energy = value;
    issue_cycle[issued % MAX_VECTORS] = cycle;
    issued = issued + 1;
    @(negedge clk);
    in_valid = 1'b0;
    energy = 32'h5A5A5A5A;
  endtask

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    energy = '0;
    cycle = 0;
    issued = 0;
    received = 0;
    errors = 0;
    sweep = 0;
    vectors = 0;
    if (!$value$plusargs("sweep=%d", sweep)) begin
      sweep = 0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    if (sweep != 0) begin
      // every mantissa; three inputs in each 12 cycles keep the multiplier full
      sweep_file = $fopen("recip_sweep.bin", "wb");
      sweep_energy = SWEEP_FIRST;
      group = 0;
      while (sweep_energy < SWEEP_END) begin
        issue(sweep_energy);
        sweep_energy = sweep_energy + 1;
        group = group + 1;
        if (group == 3) begin
          group = 0;
          repeat (9) @(negedge clk);
        end
      end
    end else begin
      $readmemh("recip_stimulus.hex", stimulus);
      $readmemh("recip_expected.hex", expected);
      if (!$value$plusargs("vectors=%d", vectors)) begin
        vectors = 0;
      end
      for (int i = 0; i < vectors; i++) begin
        repeat (stimulus[i][39:32]) @(negedge clk);
        issue(stimulus[i][31:0]);
      end
    end

    repeat (LATENCY + 4) @(negedge clk);
    if (sweep != 0) begin
      $fclose(sweep_file);
    end
    if ((received != issued) || (issued == 0)) begin
      errors = errors + 1;
      $display("ERROR issued %0d received %0d", issued, received);
    end
    $display("RESULT reciprocal inputs %0d outputs %0d errors %0d", issued, received, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
