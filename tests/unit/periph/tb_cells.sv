`timescale 1ns/1ps

module tb_cells;

  logic clk = 1'b0;
  logic other = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gclk;
  logic sel = 1'b0;
  logic clk_out;
  logic rst_n = 1'b1;
  logic d = 1'b0;
  logic q;
  logic test_mode = 1'b0;
  logic rst_n_out;
  int   errors = 0;
  int   checks = 0;
  int   gated_edges = 0;
  int   expected_edges = 0;

  always #5 clk = ~clk;
  always #13 other = ~other;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  clock_mux u_mux (
    .clk0    (clk),
    .clk1    (other),
    .sel     (sel),
    .clk_out (clk_out)
  );

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // a gated edge for every clk edge whose enable was set while clk was low
  always @(posedge gclk) begin
    gated_edges++;
  end

  always @(posedge clk) begin
    if (enable || test_enable) begin
      expected_edges++;
    end
  end

  // gclk never rises or falls while clk is steady
  always @(gclk) begin
    #0;
    check(gclk == 1'b0 || clk == 1'b1, "gclk high while clk is low");
  end

  initial begin
    // clock gate, enable changing in both clock phases and never on an edge
    #1.3;
    for (int n = 0; n < 400; n++) begin
      #($urandom_range(9, 1));
      enable = 1'($urandom);
      if (n % 50 == 0) begin
        test_enable = ~test_enable;
      end
    end
    @(negedge clk);
    enable = 1'b0;
    test_enable = 1'b0;
    @(negedge clk);
    check(gated_edges == expected_edges, $sformatf("%0d gated edges, %0d expected", gated_edges, expected_edges));
    check(gated_edges > 50, "clock gate never opened");

    // clock mux
    #0.2;
    for (int n = 0; n < 200; n++) begin
      #1.5;
      check(clk_out === (sel ? other : clk), "clock mux output");
      if (n == 100) begin
        sel = 1'b1;
      end
    end

    // two-flop synchronizer
    rst_n = 1'b0;
    #1;
    check(q === 1'b0 && rst_n_out === 1'b0, "reset asserts at once");
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(rst_n_out === 1'b0, "reset released after one edge");
    @(negedge clk);
    check(rst_n_out === 1'b1, "reset not released after two edges");
    d = 1'b1;
    @(negedge clk);
    check(q === 1'b0, "synchronizer passed d in one edge");
    @(negedge clk);
    check(q === 1'b1, "synchronizer did not pass d in two edges");
    d = 1'b0;
    repeat (2) @(negedge clk);
    check(q === 1'b0, "synchronizer did not follow d low");

    // reset bypass in test mode
    test_mode = 1'b1;
    #1;
    rst_n = 1'b0;
    #1;
    check(rst_n_out === 1'b0, "bypass assert");
    rst_n = 1'b1;
    #1;
    check(rst_n_out === 1'b1, "bypass release without a clock edge");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
