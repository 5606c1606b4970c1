module mac_lane_tb #(
  parameter int LANE = 0,
  parameter int N_LANES = 4
);

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        b_valid = 1'b0;
  logic [6:0]  b_index = '0;
  logic [23:0] b_data = '0;
  logic        clear = 1'b0;
  logic [8:0]  clear_addr = '0;
  logic [4:0]  frame_ptr = '0;
  logic        out_start = 1'b0;
  logic        out_valid;
  logic [1:0]  out_spk;
  logic [47:0] out_acc;
  logic        out_done;
  logic        adapt_start = 1'b0;
  logic [95:0] mic = '0;
  logic [83:0] mu = '0;
  logic        adapt_done;
  logic        host_en = 1'b0;
  logic        host_we = 1'b0;
  logic [8:0]  host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic [31:0] host_rdata;
  logic        host_ack;
  logic        bist_fail;

  mac_lane #(
    .LANE    (LANE),
    .N_LANES (N_LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .b_valid     (b_valid),
    .b_index     (b_index),
    .b_data      (b_data),
    .clear       (clear),
    .clear_addr  (clear_addr),
    .frame_ptr   (frame_ptr),
    .out_start   (out_start),
    .out_valid   (out_valid),
    .out_spk     (out_spk),
    .out_acc     (out_acc),
    .out_done    (out_done),
    .adapt_start (adapt_start),
    .mic         (mic),
    .mu          (mu),
    .adapt_done  (adapt_done),
    .host_en     (host_en),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_rdata  (host_rdata),
    .host_ack    (host_ack),
    .bist_mode   (1'b0),
    .bist_bus    (15'd0),
    .bist_clear  (rst_n),
    .bist_fail   (bist_fail)
  );

  always #4 clk = ~clk;

  int          fd;
  int          errors = 0;
  int          checks = 0;
  int          cycles = 0;
  int          out_cycles_max = 0;
  int          adapt_cycles_max = 0;
  string       command;
  string       path;
  logic [63:0] arg [0:7];
  logic [47:0] expect_out [0:3];
  int          seen;
  int          start;

  always @(posedge clk) cycles <= cycles + 1;

  task automatic tick(int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  task automatic fail(string what);
    errors++;
    if (errors < 20) begin
      $display("MISMATCH %s at cycle %0d", what, cycles);
    end
  endtask

  initial begin
    if (!$value$plusargs("cmd=%s", path)) begin
      $display("BENCH FAIL no +cmd file");
      $finish;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    tick(3);
    rst_n = 1'b1;
    tick(2);
    while ($fscanf(fd, "%s", command) == 1) begin
      if (command == "C") begin
        clear = 1'b1;
        for (int a = 0; a < 512; a++) begin
          clear_addr = 9'(a);
          tick(1);
        end
        clear = 1'b0;
        tick(4);
      end else if (command == "W") begin
        void'($fscanf(fd, "%h %h", arg[0], arg[1]));
        host_en = 1'b1;
        host_we = 1'b1;
        host_addr = arg[0][8:0];
        host_wdata = arg[1][31:0];
        tick(1);
        host_en = 1'b0;
        host_we = 1'b0;
        while (!host_ack) tick(1);
        tick(1);
      end else if (command == "R") begin
        void'($fscanf(fd, "%h %h", arg[0], arg[1]));
        host_en = 1'b1;
        host_we = 1'b0;
        host_addr = arg[0][8:0];
        tick(1);
        host_en = 1'b0;
        while (!host_ack) tick(1);
        checks++;
        if (host_rdata !== arg[1][31:0]) begin
          fail($sformatf("coef[%0d] rtl %h model %h", arg[0], host_rdata, arg[1][31:0]));
        end
        tick(1);
      end else if (command == "P") begin
        void'($fscanf(fd, "%h", arg[0]));
        frame_ptr = arg[0][4:0];
      end else if (command == "B") begin
        void'($fscanf(fd, "%h %h %h", arg[0], arg[1], arg[2]));
        b_valid = 1'b1;
        b_index = arg[0][6:0];
        b_data = arg[1][23:0];
        tick(1);
        b_valid = 1'b0;
        tick(int'(arg[2]));
      end else if (command == "O") begin
        void'($fscanf(fd, "%h %h %h %h", arg[0], arg[1], arg[2], arg[3]));
        for (int s = 0; s < 4; s++) expect_out[s] = arg[s][47:0];
        tick(3);
        out_start = 1'b1;
        start = cycles;
        tick(1);
        out_start = 1'b0;
        seen = 0;
        while (!out_done) begin
          if (out_valid) begin
            checks++;
            if (out_spk != 2'(seen)) fail($sformatf("out_spk %0d expected %0d", out_spk, seen));
            if (out_acc !== expect_out[seen]) fail($sformatf("out_acc spk %0d rtl %h model %h", seen, out_acc, expect_out[seen]));
            seen++;
          end
          tick(1);
          if (cycles - start > 1000) begin
            fail("out_done timeout");
            break;
          end
        end
        if (out_valid) begin
          checks++;
          if (out_acc !== expect_out[seen]) fail($sformatf("out_acc spk %0d rtl %h model %h", seen, out_acc, expect_out[seen]));
          seen++;
        end
        if (seen != 4) fail($sformatf("%0d speaker outputs", seen));
        if (cycles - start > out_cycles_max) out_cycles_max = cycles - start;
        tick(2);
      end else if (command == "A") begin
        void'($fscanf(fd, "%h %h %h %h %h %h %h %h", arg[0], arg[1], arg[2], arg[3], arg[4], arg[5], arg[6], arg[7]));
        for (int j = 0; j < 4; j++) mic[24 * j +: 24] = arg[j][23:0];
        for (int s = 0; s < 4; s++) mu[21 * s +: 21] = arg[4 + s][20:0];
        adapt_start = 1'b1;
        start = cycles;
        tick(1);
        adapt_start = 1'b0;
        while (!adapt_done) begin
          tick(1);
          if (cycles - start > 20000) begin
            fail("adapt_done timeout");
            break;
          end
        end
        if (cycles - start > adapt_cycles_max) adapt_cycles_max = cycles - start;
        tick(2);
      end else if (command == "E") begin
        break;
      end else begin
        fail($sformatf("unknown command %s", command));
        break;
      end
    end
    $fclose(fd);
    $display("lane %0d of %0d: %0d checks, output phase %0d cycles, adapt phase %0d cycles",
             LANE, N_LANES, checks, out_cycles_max, adapt_cycles_max);
    $display("FIGURE lane_output_cycles %0d", out_cycles_max);
    $display("FIGURE lane_adapt_cycles %0d", adapt_cycles_max);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
