module csr (
  input  logic        clk,
  input  logic        por_rst_n,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [6:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_req,
  input  logic [6:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        rd_ack,
  input  logic        rx_valid,
  output logic        soft_reset,
  output logic        en,
  output logic        adapt,
  output logic        mute_force,
  output logic [3:0]  lshift,
  output logic [83:0] mu,
  output logic        mem_go,
  output logic        mem_we,
  output logic [1:0]  mem_space,
  output logic [8:0]  mem_index,
  output logic [31:0] mem_wdata,
  input  logic        mem_busy,
  input  logic        mem_rdone,
  input  logic [31:0] mem_rdata,
  input  logic        evt_ovr,
  input  logic        evt_sync,
  input  logic        evt_sat,
  input  logic        evt_drop,
  input  logic        evt_merr,
  input  logic        evt_upd,
  input  logic        evt_out,
  input  logic        clr_busy,
  input  logic        run,
  input  logic        locked,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [31:0] frames,
  input  logic [31:0] ucycles,
  output logic        irq,
  output logic        mute,
  output logic        fault
);

  localparam logic [6:0]  ADDR_ID = 7'h00;
  localparam logic [6:0]  ADDR_CTRL = 7'h01;
  localparam logic [6:0]  ADDR_STATUS = 7'h02;
  localparam logic [6:0]  ADDR_IRQEN = 7'h03;
  localparam logic [6:0]  ADDR_MU0 = 7'h04;
  localparam logic [6:0]  ADDR_MU1 = 7'h05;
  localparam logic [6:0]  ADDR_MU2 = 7'h06;
  localparam logic [6:0]  ADDR_MU3 = 7'h07;
  localparam logic [6:0]  ADDR_MADDR = 7'h08;
  localparam logic [6:0]  ADDR_MWDATA = 7'h09;
  localparam logic [6:0]  ADDR_MCTRL = 7'h0A;
  localparam logic [6:0]  ADDR_MRDATA = 7'h0B;
  localparam logic [6:0]  ADDR_FRAMES = 7'h0C;
  localparam logic [6:0]  ADDR_UCYCLES = 7'h0D;
  localparam logic [31:0] CHIP_ID = 32'h524E_4304;
  localparam logic [3:0]  LSHIFT_RESET = 4'd6;

  logic        soft_start;
  logic [3:0]  soft_count;
  logic        drop_pending;
  logic        drop_flag;
  logic        write_ctrl;
  logic        write_status;
  logic        write_irqen;
  logic        write_maddr;
  logic        write_mwdata;
  logic        write_mctrl;
  logic [6:0]  events;
  logic [6:0]  sticky;
  logic [6:0]  irq_enable;
  logic [20:0] step [4];
  logic [31:0] mrdata;
  logic [31:0] status_word;
  logic [31:0] read_value;

  // soft reset stretcher, kept out of the reset it drives
  assign soft_start = rst_n && wr_valid && wr_addr == ADDR_CTRL && wr_data[3];

  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      soft_reset <= 1'b0;
      soft_count <= '0;
    end else if (soft_start) begin
      soft_reset <= 1'b1;
      soft_count <= 4'd15;
    end else if (soft_reset) begin
      if (soft_count == 4'd0) begin
        soft_reset <= 1'b0;
      end else begin
        soft_count <= soft_count - 4'd1;
      end
    end
  end

  // transfers that meet a core reset are flagged once it ends
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      drop_pending <= 1'b0;
    end else if (!rst_n && (wr_valid || rd_req || rx_valid)) begin
      drop_pending <= 1'b1;
    end else if (rst_n) begin
      drop_pending <= 1'b0;
    end
  end

  assign drop_flag = rst_n && drop_pending;

  // register writes
  assign write_ctrl = wr_valid && wr_addr == ADDR_CTRL && !wr_data[3];
  assign write_status = wr_valid && wr_addr == ADDR_STATUS;
  assign write_irqen = wr_valid && wr_addr == ADDR_IRQEN;
  assign write_maddr = wr_valid && wr_addr == ADDR_MADDR;
  assign write_mwdata = wr_valid && wr_addr == ADDR_MWDATA;
  assign write_mctrl = wr_valid && wr_addr == ADDR_MCTRL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en <= 1'b0;
      adapt <= 1'b0;
      mute_force <= 1'b0;
      lshift <= LSHIFT_RESET;
    end else if (write_ctrl) begin
      en <= wr_data[0];
      adapt <= wr_data[1];
      mute_force <= wr_data[2];
      lshift <= wr_data[7:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (write_irqen) begin
      irq_enable <= wr_data[6:0];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_step
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step[s] <= '0;
      end else if (wr_valid && wr_addr == ADDR_MU0 + 7'(s)) begin
        step[s] <= {wr_data[27:24], wr_data[16:0]};
      end
    end

    assign mu[21 * s +: 21] = step[s];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_space <= '0;
      mem_index <= '0;
    end else if (write_maddr) begin
      mem_space <= wr_data[13:12];
      mem_index <= wr_data[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata <= '0;
    end else if (write_mwdata) begin
      mem_wdata <= wr_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_go <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_go <= write_mctrl && wr_data[0];
      if (write_mctrl && wr_data[0]) begin
        mem_we <= wr_data[1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mrdata <= '0;
    end else if (mem_rdone) begin
      mrdata <= mem_rdata;
    end
  end

  // sticky status, an event in the cycle of a clearing write wins
  assign events = {evt_out, evt_upd, evt_merr, evt_drop || drop_flag, evt_sat, evt_sync, evt_ovr};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else if (write_status) begin
      sticky <= (sticky & ~wr_data[6:0]) | events;
    end else begin
      sticky <= sticky | events;
    end
  end

  assign status_word = {18'd0, locked, run, bist_fail, bist_done, mem_busy, clr_busy, 1'b0, sticky};

  // register reads
  always_comb begin
    case (rd_addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CTRL: read_value = {24'd0, lshift, 1'b0, mute_force, adapt, en};
      ADDR_STATUS: read_value = status_word;
      ADDR_IRQEN: read_value = {25'd0, irq_enable};
      ADDR_MU0: read_value = {4'd0, step[0][20:17], 7'd0, step[0][16:0]};
      ADDR_MU1: read_value = {4'd0, step[1][20:17], 7'd0, step[1][16:0]};
      ADDR_MU2: read_value = {4'd0, step[2][20:17], 7'd0, step[2][16:0]};
      ADDR_MU3: read_value = {4'd0, step[3][20:17], 7'd0, step[3][16:0]};
      ADDR_MADDR: read_value = {18'd0, mem_space, 3'd0, mem_index};
      ADDR_MWDATA: read_value = mem_wdata;
      ADDR_MCTRL: read_value = {31'd0, mem_busy};
      ADDR_MRDATA: read_value = mrdata;
      ADDR_FRAMES: read_value = frames;
      ADDR_UCYCLES: read_value = ucycles;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
      rd_ack <= 1'b0;
    end else begin
      rd_ack <= rd_req;
      if (rd_req) begin
        rd_data <= read_value;
      end
    end
  end

  // pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
      mute <= 1'b1;
      fault <= 1'b0;
    end else begin
      irq <= |(sticky & irq_enable);
      mute <= mute_force || !en || sticky[0] || sticky[1] || !locked || clr_busy;
      fault <= sticky[0] || sticky[1];
    end
  end

endmodule
