`timescale 1ns / 1ps

module rnc_core_tb #(
  parameter int N_LANES = 4
);

  localparam real CLK_HALF = 4.34;
  localparam real BCLK_HALF = 244.14;
  localparam real SCK_HALF = 50.0;
  localparam int MAX_FRAMES = 16;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       tdm_bclk = 1'b0;
  logic       tdm_fsync = 1'b0;
  logic       tdm_din_ref = 1'b0;
  logic       tdm_din_err = 1'b0;
  logic       tdm_dout;
  logic       spi_sck = 1'b0;
  logic       spi_csn = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       spi_miso;
  logic       irq;
  logic       mute;
  logic       fault;
  logic [7:0] scan_out;
  logic       bist_done;
  logic       bist_fail;

  rnc_core #(
    .N_LANES (N_LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tdm_bclk    (tdm_bclk),
    .tdm_fsync   (tdm_fsync),
    .tdm_din_ref (tdm_din_ref),
    .tdm_din_err (tdm_din_err),
    .tdm_dout    (tdm_dout),
    .spi_sck     (spi_sck),
    .spi_csn     (spi_csn),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .mute        (mute),
    .fault       (fault),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  always #(CLK_HALF) clk = ~clk;

  logic bclk_run = 1'b0;
  always begin
    #(BCLK_HALF);
    if (bclk_run) tdm_bclk = ~tdm_bclk;
  end

  int          errors = 0;
  int          checks = 0;
  int          fd;
  string       path;
  string       command;
  logic [31:0] arg [0:13];
  logic [23:0] frame_ref [0:MAX_FRAMES-1][0:5];
  logic [23:0] frame_mic [0:MAX_FRAMES-1][0:3];
  logic [23:0] frame_out [0:MAX_FRAMES-1][0:3];
  int          frame_count = 0;
  logic        data_go = 1'b0;
  logic        data_done = 1'b0;
  int          frame_bit = 0;
  logic [31:0] value;
  logic [31:0] ctrl;

  task automatic fail(string what);
    errors++;
    if (errors < 20) $display("MISMATCH %s at %0t", what, $time);
  endtask

  // spi mode 0, mosi set while sck is low
  task automatic spi_transfer(input logic [7:0] cmd, input logic [31:0] data, output logic [31:0] read_data);
    logic [47:0] bits;
    int length;
    length = cmd[7] ? 48 : 40;
    bits = cmd[7] ? {cmd, 8'd0, 32'd0} : {cmd, data, 8'd0};
    read_data = '0;
    spi_csn = 1'b0;
    #(SCK_HALF);
    for (int i = 0; i < length; i++) begin
      spi_mosi = bits[47 - i];
      #(SCK_HALF);
      spi_sck = 1'b1;
      if (i >= 16) read_data = {read_data[30:0], spi_miso};
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
    #(SCK_HALF);
    spi_csn = 1'b1;
    #(4 * SCK_HALF);
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_transfer({1'b0, address}, data, unused);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [31:0] data);
    spi_transfer({1'b1, address}, 32'd0, data);
  endtask

  // hub: sends idle frames until data_go, then the data frames, and checks the speaker slots
  initial begin
    logic [31:0] received [0:15];
    int data_index;
    data_index = -1;
    wait (bclk_run);
    forever begin
      if (data_index < 0 && data_go) data_index = 0;
      for (int j = 0; j < 512; j++) begin
        @(negedge tdm_bclk);
        frame_bit = j;
        received[j / 32][31 - j % 32] = tdm_dout;
        tdm_fsync = (j == 0);
        tdm_din_ref = 1'b0;
        tdm_din_err = 1'b0;
        if (data_index >= 0 && j < 192) begin
          tdm_din_ref = ((j % 32) < 24) ? frame_ref[data_index][j / 32][23 - j % 32] : 1'b0;
          if (j < 128) tdm_din_err = ((j % 32) < 24) ? frame_mic[data_index][j / 32][23 - j % 32] : 1'b0;
        end
      end
      if (data_index >= 0) begin
        for (int slot = 0; slot < 16; slot++) begin
          value = (slot >= 8 && slot < 12) ? {frame_out[data_index][slot - 8], 8'd0} : 32'd0;
          checks++;
          if (received[slot] !== value) fail($sformatf("frame %0d slot %0d dout %h model %h", data_index, slot, received[slot], value));
        end
        data_index++;
        if (data_index == frame_count) begin
          bclk_run = 1'b0;
          data_done = 1'b1;
          break;
        end
      end
    end
  end

  // phase lengths seen at the unit boundaries
  int cycle = 0;
  int start_cycle;
  int lattice_cycles = 0;
  int output_cycles = 0;
  int adapt_cycles = 0;
  int latency_cycles = 0;
  int output_start;
  int adapt_start;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.lat_start) start_cycle <= cycle;
    if (dut.lat_done && cycle - start_cycle > lattice_cycles) lattice_cycles <= cycle - start_cycle;
    if (dut.out_start) output_start <= cycle;
    if (dut.out_ready && cycle - output_start > output_cycles) output_cycles <= cycle - output_start;
    if (dut.out_ready && cycle - start_cycle > latency_cycles) latency_cycles <= cycle - start_cycle;
    if (dut.adapt_start) adapt_start <= cycle;
    if (dut.lane_adapt_done[0] && cycle - adapt_start > adapt_cycles) adapt_cycles <= cycle - adapt_start;
  end

  initial begin
    int space;
    int index;
    if (!$value$plusargs("cmd=%s", path)) begin
      $display("BENCH FAIL no +cmd file");
      $finish;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    #2000;
    rst_n = 1'b1;
    #6000;
    bclk_run = 1'b1;
    while ($fscanf(fd, "%s", command) == 1) begin
      if (command == "S") begin
        void'($fscanf(fd, "%h %h", arg[0], arg[1]));
        reg_write(arg[0][6:0], arg[1]);
      end else if (command == "M") begin
        void'($fscanf(fd, "%h %h %h", arg[0], arg[1], arg[2]));
        reg_write(7'h08, {18'd0, arg[0][1:0], 3'd0, arg[1][8:0]});
        reg_write(7'h09, arg[2]);
        reg_write(7'h0A, 32'd3);
      end else if (command == "E") begin
        void'($fscanf(fd, "%h", ctrl));
        while ($fscanf(fd, "%s", command) == 1 && command == "F") begin
          for (int i = 0; i < 14; i++) void'($fscanf(fd, "%h", arg[i]));
          for (int r = 0; r < 6; r++) frame_ref[frame_count][r] = arg[r][23:0];
          for (int j = 0; j < 4; j++) frame_mic[frame_count][j] = arg[6 + j][23:0];
          for (int s = 0; s < 4; s++) frame_out[frame_count][s] = arg[10 + s][23:0];
          frame_count++;
        end
        // enable after slot 5 of an idle frame, so that the next frame is the first update
        wait (frame_bit == 200);
        reg_write(7'h01, ctrl);
        data_go = 1'b1;
        wait (data_done);
        #2000;
      end else if (command == "G") begin
        void'($fscanf(fd, "%h %h", arg[0], arg[1]));
        reg_read(arg[0][6:0], value);
        checks++;
        if (arg[0] == 32'h2) value = value & 32'h7F;
        if (value !== arg[1]) fail($sformatf("register %h rtl %h model %h", arg[0], value, arg[1]));
      end else if (command == "U") begin
        reg_read(7'h0D, value);
        $display("FIGURE update_cycles %0d", value);
      end else if (command == "Q") begin
        void'($fscanf(fd, "%h %h %h", arg[0], arg[1], arg[2]));
        reg_write(7'h08, {18'd0, arg[0][1:0], 3'd0, arg[1][8:0]});
        reg_write(7'h0A, 32'd1);
        reg_read(7'h0B, value);
        checks++;
        if (value !== arg[2]) fail($sformatf("space %0d index %0d rtl %h model %h", arg[0], arg[1], value, arg[2]));
      end else if (command == "T") begin
        break;
      end else begin
        fail($sformatf("unknown command %s", command));
        break;
      end
    end
    $fclose(fd);
    $display("core with %0d lanes: %0d checks, %0d frames", N_LANES, checks, frame_count);
    $display("FIGURE lattice_phase_cycles %0d", lattice_cycles);
    $display("FIGURE output_phase_cycles %0d", output_cycles);
    $display("FIGURE adapt_phase_cycles %0d", adapt_cycles);
    $display("FIGURE start_to_words_cycles %0d", latency_cycles);
    if (errors == 0 && checks > 0 && !fault) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches, fault %b", errors, fault);
    end
    $finish;
  end

  initial begin
    #60ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
