module spi_target (
  input  logic        spi_clk,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n_pad,
  input  logic        test_mode,
  input  logic        clk,
  input  logic        por_rst_n,
  output logic        wr_valid,
  output logic [6:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        rd_req,
  output logic [6:0]  rd_addr,
  input  logic [31:0] rd_data,
  input  logic        rd_ack
);

  logic        frame_rst_n;
  logic        intact_open;
  logic        intact_set_n;
  logic        intact;
  logic [5:0]  bit_count;
  logic [7:0]  command;
  logic [31:0] shift;
  logic        read_command;
  logic        load_read;
  logic        read_phase;
  logic        write_end;
  logic        read_start;
  logic [6:0]  write_addr;
  logic [31:0] write_data;
  logic        write_toggle;
  logic [6:0]  read_addr;
  logic        read_toggle;
  logic        write_toggle_sync;
  logic        write_seen;
  logic        read_toggle_sync;
  logic        read_seen;
  logic [31:0] read_word;

  // spi_csn high clears the frame in function only, so that scan keeps control of these flops
  assign frame_rst_n = test_mode ? rst_n_pad : rst_n_pad & ~spi_csn;

  // intact drops with rst_n and is set again only while spi_csn is high, so a transaction that saw rst_n low at any
  // time, even before its first edge, is ignored until spi_csn rises. a kit flop with asynchronous set and reset is
  // instantiated because it orders the rise of rst_n against the fall of spi_csn without a race, and its clock keeps
  // it timed in the spi_sck domain. in the test modes the set is off, so that rst_n alone controls it.
  assign intact_open = spi_csn & ~test_mode;
  assign intact_set_n = ~intact_open;

  sg13g2_sdfbbp_1 u_intact (
    .CLK     (spi_clk),
    .D       (intact),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .SET_B   (intact_set_n),
    .RESET_B (rst_n_pad),
    .Q       (intact),
    .Q_N     ()
  );

  // command, bit counter and shifter
  assign read_command = command[7];
  assign load_read = bit_count == 6'd15 && read_command;

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      command <= '0;
      shift <= '0;
    end else begin
      if (bit_count != 6'd63) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count < 6'd8) begin
        command <= {command[6:0], spi_mosi};
      end
      if (load_read) begin
        shift <= read_word;
      end else begin
        shift <= {shift[30:0], spi_mosi};
      end
    end
  end

  // write after the 32nd data bit, read request after the command
  assign write_end = intact && bit_count == 6'd39 && !read_command;
  assign read_start = intact && bit_count == 6'd7 && command[6];

  always_ff @(posedge spi_clk or negedge rst_n_pad) begin
    if (!rst_n_pad) begin
      write_addr <= '0;
      write_data <= '0;
      write_toggle <= 1'b0;
    end else if (write_end) begin
      write_addr <= command[6:0];
      write_data <= {shift[30:0], spi_mosi};
      write_toggle <= ~write_toggle;
    end
  end

  always_ff @(posedge spi_clk or negedge rst_n_pad) begin
    if (!rst_n_pad) begin
      read_addr <= '0;
      read_toggle <= 1'b0;
    end else if (read_start) begin
      read_addr <= {command[5:0], spi_mosi};
      read_toggle <= ~read_toggle;
    end
  end

  // miso changes on the falling edge
  assign read_phase = intact && read_command && bit_count >= 6'd16 && bit_count < 6'd48;

  always_ff @(negedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= read_phase && shift[31];
    end
  end

  // crossings into clk
  sync_2ff u_sync_write (
    .clk   (clk),
    .rst_n (por_rst_n),
    .d     (write_toggle),
    .q     (write_toggle_sync)
  );

  sync_2ff u_sync_read (
    .clk   (clk),
    .rst_n (por_rst_n),
    .d     (read_toggle),
    .q     (read_toggle_sync)
  );

  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      write_seen <= 1'b0;
      wr_valid <= 1'b0;
      read_seen <= 1'b0;
      rd_req <= 1'b0;
    end else begin
      write_seen <= write_toggle_sync;
      wr_valid <= write_toggle_sync ^ write_seen;
      read_seen <= read_toggle_sync;
      rd_req <= read_toggle_sync ^ read_seen;
    end
  end

  assign wr_addr = write_addr;
  assign wr_data = write_data;
  assign rd_addr = read_addr;

  // read word, taken by the shifter 8 spi_sck periods after the request
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      read_word <= '0;
    end else if (rd_ack) begin
      read_word <= rd_data;
    end
  end

endmodule
