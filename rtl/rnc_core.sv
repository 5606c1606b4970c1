module rnc_core #(
  parameter int N_LANES = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tdm_bclk,
  input  logic       tdm_fsync,
  input  logic       tdm_din_ref,
  input  logic       tdm_din_err,
  output logic       tdm_dout,
  input  logic       spi_sck,
  input  logic       spi_csn,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  output logic       mute,
  output logic       fault,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  output logic       bist_done,
  output logic       bist_fail
);

  logic                   bist_mode;
  logic                   gate_test_enable;
  logic                   tdm_clk;
  logic                   spi_clk;
  logic                   por_rst_n;
  logic                   tdm_rst_n;
  logic                   core_rst_n;
  logic                   mbist_done;
  logic                   mbist_fail;
  logic                   soft_reset;

  logic                   rx_valid;
  logic [2:0]             rx_slot;
  logic [23:0]            rx_ref;
  logic [23:0]            rx_err;
  logic                   locked;
  logic                   tx_load;
  logic [95:0]            spk_words;

  logic                   wr_valid;
  logic [6:0]             wr_addr;
  logic [31:0]            wr_data;
  logic                   rd_req;
  logic [6:0]             rd_addr;
  logic [31:0]            rd_data;
  logic                   rd_ack;

  logic                   en;
  logic                   adapt;
  logic                   mute_force;
  logic [3:0]             lshift;
  logic [3:0]             update_lshift;
  logic [83:0]            mu;
  logic                   mem_go;
  logic                   mem_we;
  logic [1:0]             mem_space;
  logic [8:0]             mem_index;
  logic [31:0]            mem_wdata;
  logic                   mem_busy;
  logic                   mem_rdone;
  logic [31:0]            mem_rdata;
  logic                   evt_ovr;
  logic                   evt_sync;
  logic                   evt_sat;
  logic                   evt_drop;
  logic                   evt_merr;
  logic                   evt_upd;
  logic                   evt_out;
  logic                   clr_busy;
  logic                   run;
  logic [31:0]            frames;
  logic [31:0]            ucycles;

  logic                   lat_start;
  logic [143:0]           x_ref;
  logic                   lat_done;
  logic                   clear;
  logic [8:0]             clear_addr;
  logic [4:0]             frame_ptr;
  logic                   out_start;
  logic                   out_ready;
  logic                   adapt_start;
  logic [95:0]            mic;
  logic                   lat_host_rd;
  logic [8:0]             lat_host_addr;
  logic [31:0]            lat_host_rdata;
  logic                   lat_host_rvalid;
  logic [N_LANES-1:0]     host_en;
  logic                   host_we;
  logic [8:0]             host_addr;
  logic [31:0]            host_wdata;
  logic [N_LANES*32-1:0]  host_rdata;
  logic [N_LANES-1:0]     host_ack;
  logic                   lat_clk_en;
  logic                   lane_clk_en;

  logic                   lattice_clk;
  logic                   mbist_clk;
  logic                   b_valid;
  logic [6:0]             b_index;
  logic [23:0]            b_data;
  logic [14:0]            bist_bus;
  logic                   lattice_fail;
  logic [N_LANES-1:0]     lane_fail;
  logic [N_LANES-1:0]     lane_out_valid;
  logic [2*N_LANES-1:0]   lane_out_spk;
  logic [N_LANES*48-1:0]  lane_acc;
  logic [N_LANES-1:0]     lane_out_done;
  logic [N_LANES-1:0]     lane_adapt_done;

  // modes
  assign bist_mode = ~test_mode & scan_en;
  assign gate_test_enable = test_mode | bist_mode;
  assign scan_out = '0;

  // test clocks
  clock_mux u_clkmux_tdm (
    .clk0    (tdm_bclk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (tdm_clk)
  );

  clock_mux u_clkmux_spi (
    .clk0    (spi_sck),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (spi_clk)
  );

  // resets
  reset_sync u_rsync_clk (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (por_rst_n)
  );

  reset_sync u_rsync_tdm (
    .clk       (tdm_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tdm_rst_n)
  );

  // soft reset is a flop output, so scan must not let it reset the core
  assign core_rst_n = por_rst_n & (~soft_reset | test_mode);

  // clock gates, held open for memory bist
  clock_gate u_cg_lattice (
    .clk         (clk),
    .enable      (lat_clk_en | bist_mode),
    .test_enable (gate_test_enable),
    .gclk        (lattice_clk)
  );

  clock_gate u_cg_mbist (
    .clk         (clk),
    .enable      (bist_mode),
    .test_enable (gate_test_enable),
    .gclk        (mbist_clk)
  );

  // host side
  tdm_port u_tdm (
    .tdm_clk     (tdm_clk),
    .tdm_rst_n   (tdm_rst_n),
    .tdm_fsync   (tdm_fsync),
    .tdm_din_ref (tdm_din_ref),
    .tdm_din_err (tdm_din_err),
    .tdm_dout    (tdm_dout),
    .clk         (clk),
    .por_rst_n   (por_rst_n),
    .rx_valid    (rx_valid),
    .rx_slot     (rx_slot),
    .rx_ref      (rx_ref),
    .rx_err      (rx_err),
    .locked      (locked),
    .tx_load     (tx_load),
    .tx_words    (spk_words),
    .mute        (mute)
  );

  spi_target u_spi (
    .spi_clk   (spi_clk),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .rst_n_pad (rst_n),
    .test_mode (test_mode),
    .clk       (clk),
    .por_rst_n (por_rst_n),
    .wr_valid  (wr_valid),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_req    (rd_req),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .rd_ack    (rd_ack)
  );

  csr u_csr (
    .clk        (clk),
    .por_rst_n  (por_rst_n),
    .rst_n      (core_rst_n),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_req     (rd_req),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .rd_ack     (rd_ack),
    .rx_valid   (rx_valid),
    .soft_reset (soft_reset),
    .en         (en),
    .adapt      (adapt),
    .mute_force (mute_force),
    .lshift     (lshift),
    .mu         (mu),
    .mem_go     (mem_go),
    .mem_we     (mem_we),
    .mem_space  (mem_space),
    .mem_index  (mem_index),
    .mem_wdata  (mem_wdata),
    .mem_busy   (mem_busy),
    .mem_rdone  (mem_rdone),
    .mem_rdata  (mem_rdata),
    .evt_ovr    (evt_ovr),
    .evt_sync   (evt_sync),
    .evt_sat    (evt_sat),
    .evt_drop   (evt_drop),
    .evt_merr   (evt_merr),
    .evt_upd    (evt_upd),
    .evt_out    (evt_out),
    .clr_busy   (clr_busy),
    .run        (run),
    .locked     (locked),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .frames     (frames),
    .ucycles    (ucycles),
    .irq        (irq),
    .mute       (mute),
    .fault      (fault)
  );

  // schedule
  sequencer #(
    .N_LANES (N_LANES)
  ) u_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rx_valid        (rx_valid),
    .rx_slot         (rx_slot),
    .rx_ref          (rx_ref),
    .rx_err          (rx_err),
    .locked          (locked),
    .en              (en),
    .adapt           (adapt),
    .lshift          (lshift),
    .lat_start       (lat_start),
    .lshift_q        (update_lshift),
    .x_ref           (x_ref),
    .lat_done        (lat_done),
    .clear           (clear),
    .clear_addr      (clear_addr),
    .clr_busy        (clr_busy),
    .frame_ptr       (frame_ptr),
    .out_start       (out_start),
    .out_done        (lane_out_done[0]),
    .out_ready       (out_ready),
    .adapt_start     (adapt_start),
    .mic             (mic),
    .adapt_done      (lane_adapt_done[0]),
    .tx_load         (tx_load),
    .mem_go          (mem_go),
    .mem_we          (mem_we),
    .mem_space       (mem_space),
    .mem_index       (mem_index),
    .mem_wdata       (mem_wdata),
    .mem_busy        (mem_busy),
    .mem_rdone       (mem_rdone),
    .mem_rdata       (mem_rdata),
    .lat_host_rd     (lat_host_rd),
    .lat_host_addr   (lat_host_addr),
    .lat_host_rdata  (lat_host_rdata),
    .lat_host_rvalid (lat_host_rvalid),
    .host_en         (host_en),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_rdata      (host_rdata),
    .host_ack        (host_ack),
    .evt_ovr         (evt_ovr),
    .evt_sync        (evt_sync),
    .evt_drop        (evt_drop),
    .evt_merr        (evt_merr),
    .evt_upd         (evt_upd),
    .evt_out         (evt_out),
    .run             (run),
    .frames          (frames),
    .ucycles         (ucycles),
    .lat_clk_en      (lat_clk_en),
    .lane_clk_en     (lane_clk_en)
  );

  // lattice
  lattice_engine u_lattice (
    .clk         (lattice_clk),
    .rst_n       (core_rst_n),
    .start       (lat_start),
    .x_ref       (x_ref),
    .lshift      (update_lshift),
    .done        (lat_done),
    .b_valid     (b_valid),
    .b_index     (b_index),
    .b_data      (b_data),
    .clear       (clear),
    .clear_addr  (clear_addr),
    .host_rd     (lat_host_rd),
    .host_addr   (lat_host_addr),
    .host_rdata  (lat_host_rdata),
    .host_rvalid (lat_host_rvalid),
    .bist_mode   (bist_mode),
    .bist_bus    (bist_bus),
    .bist_clear  (core_rst_n),
    .bist_fail   (lattice_fail)
  );

  // lanes
  for (genvar i = 0; i < N_LANES; i++) begin : g_lane
    logic lane_clk;

    clock_gate u_cg_lane (
      .clk         (clk),
      .enable      (lane_clk_en | bist_mode),
      .test_enable (gate_test_enable),
      .gclk        (lane_clk)
    );

    mac_lane #(
      .LANE    (i),
      .N_LANES (N_LANES)
    ) u_lane (
      .clk         (lane_clk),
      .rst_n       (core_rst_n),
      .b_valid     (b_valid),
      .b_index     (b_index),
      .b_data      (b_data),
      .clear       (clear),
      .clear_addr  (clear_addr),
      .frame_ptr   (frame_ptr),
      .out_start   (out_start),
      .out_valid   (lane_out_valid[i]),
      .out_spk     (lane_out_spk[2 * i +: 2]),
      .out_acc     (lane_acc[48 * i +: 48]),
      .out_done    (lane_out_done[i]),
      .adapt_start (adapt_start),
      .mic         (mic),
      .mu          (mu),
      .adapt_done  (lane_adapt_done[i]),
      .host_en     (host_en[i]),
      .host_we     (host_we),
      .host_addr   (host_addr),
      .host_wdata  (host_wdata),
      .host_rdata  (host_rdata[32 * i +: 32]),
      .host_ack    (host_ack[i]),
      .bist_mode   (bist_mode),
      .bist_bus    (bist_bus),
      .bist_clear  (core_rst_n),
      .bist_fail   (lane_fail[i])
    );
  end

  // the lanes run in lockstep, so lane 0 speaks for all of them
  output_combine #(
    .N_LANES (N_LANES)
  ) u_combine (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .out_valid (lane_out_valid[0]),
    .out_spk   (lane_out_spk[1:0]),
    .lane_acc  (lane_acc),
    .spk_words (spk_words),
    .out_ready (out_ready),
    .evt_sat   (evt_sat)
  );

  // memory bist, one fail flag for each lane and one for the lattice state
  mbist #(
    .N_MACROS (N_LANES + 1)
  ) u_mbist (
    .clk       (mbist_clk),
    .rst_n     (core_rst_n),
    .bist_mode (bist_mode),
    .bist_bus  (bist_bus),
    .bist_done (mbist_done),
    .fails     ({lattice_fail, lane_fail}),
    .bist_fail (mbist_fail)
  );

  // result pins on the free-running clock, because the controller's gate is closed in func mode
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= mbist_done;
      bist_fail <= mbist_fail;
    end
  end

endmodule
