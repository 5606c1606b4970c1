module sequencer #(
  parameter int N_LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rx_valid,
  input  logic [2:0]            rx_slot,
  input  logic [23:0]           rx_ref,
  input  logic [23:0]           rx_err,
  input  logic                  locked,
  input  logic                  en,
  input  logic                  adapt,
  input  logic [3:0]            lshift,
  output logic                  lat_start,
  output logic [3:0]            lshift_q,
  output logic [143:0]          x_ref,
  input  logic                  lat_done,
  output logic                  clear,
  output logic [8:0]            clear_addr,
  output logic                  clr_busy,
  output logic [4:0]            frame_ptr,
  output logic                  out_start,
  input  logic                  out_done,
  input  logic                  out_ready,
  output logic                  adapt_start,
  output logic [95:0]           mic,
  input  logic                  adapt_done,
  output logic                  tx_load,
  input  logic                  mem_go,
  input  logic                  mem_we,
  input  logic [1:0]            mem_space,
  input  logic [8:0]            mem_index,
  input  logic [31:0]           mem_wdata,
  output logic                  mem_busy,
  output logic                  mem_rdone,
  output logic [31:0]           mem_rdata,
  output logic                  lat_host_rd,
  output logic [8:0]            lat_host_addr,
  input  logic [31:0]           lat_host_rdata,
  input  logic                  lat_host_rvalid,
  output logic [N_LANES-1:0]    host_en,
  output logic                  host_we,
  output logic [8:0]            host_addr,
  output logic [31:0]           host_wdata,
  input  logic [N_LANES*32-1:0] host_rdata,
  input  logic [N_LANES-1:0]    host_ack,
  output logic                  evt_ovr,
  output logic                  evt_sync,
  output logic                  evt_drop,
  output logic                  evt_merr,
  output logic                  evt_upd,
  output logic                  evt_out,
  output logic                  run,
  output logic [31:0]           frames,
  output logic [31:0]           ucycles,
  output logic                  lat_clk_en,
  output logic                  lane_clk_en
);

  localparam logic [3:0] STATE_CLEAR = 4'd0;
  localparam logic [3:0] STATE_CLEAR_TAIL = 4'd1;
  localparam logic [3:0] STATE_IDLE = 4'd2;
  localparam logic [3:0] STATE_START = 4'd3;
  localparam logic [3:0] STATE_LATTICE = 4'd4;
  localparam logic [3:0] STATE_GAP = 4'd5;
  localparam logic [3:0] STATE_OUTPUT = 4'd6;
  localparam logic [3:0] STATE_ADAPT = 4'd7;
  localparam logic [3:0] STATE_FINISH = 4'd8;
  localparam logic [3:0] STATE_HOST_MAP = 4'd9;
  localparam logic [3:0] STATE_HOST_ISSUE = 4'd10;
  localparam logic [3:0] STATE_HOST_WAIT = 4'd11;

  localparam logic [1:0] SPACE_TAPS = 2'd0;
  localparam logic [1:0] SPACE_COEFS = 2'd1;
  localparam logic [1:0] SPACE_LATTICE = 2'd2;

  logic [3:0]  state;
  logic [2:0]  count;
  logic        clearing;
  logic        host_phase;

  logic        locked_q;
  logic        assembling;
  logic [2:0]  next_slot;
  logic [23:0] ref_stage [0:4];
  logic [23:0] mic_stage [0:3];
  logic        in_order;
  logic        frame_complete;
  logic        start_request;
  logic        adapt_q;
  logic        out_seen;
  logic [31:0] update_count;

  logic        pending;
  logic        pending_we;
  logic [1:0]  pending_space;
  logic [8:0]  pending_index;
  logic [31:0] pending_wdata;
  logic        index_valid;
  logic [1:0]  map_speaker;
  logic [6:0]  map_error;
  logic [6:0]  map_local;
  logic [6:0]  map_lane;
  logic [2:0]  target_lane;
  logic [31:0] target_rdata;

  logic        lattice_work;
  logic        lane_work;
  logic [2:0]  lattice_hold;
  logic [2:0]  lane_hold;

  assign clearing = (state == STATE_CLEAR) || (state == STATE_CLEAR_TAIL);
  assign clr_busy = clearing;
  assign host_phase = (state == STATE_HOST_MAP) || (state == STATE_HOST_ISSUE) || (state == STATE_HOST_WAIT);
  assign mem_busy = pending;

  // frame assembly
  assign in_order = (rx_slot == 3'd0) || (assembling && (rx_slot == next_slot));
  assign frame_complete = rx_valid && !clearing && locked && assembling && (rx_slot == 3'd5) && (next_slot == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_q <= 1'b0;
      assembling <= 1'b0;
      next_slot <= '0;
      evt_sync <= 1'b0;
      evt_drop <= 1'b0;
      for (int slot = 0; slot < 5; slot++) begin
        ref_stage[slot] <= '0;
      end
      for (int slot = 0; slot < 4; slot++) begin
        mic_stage[slot] <= '0;
      end
    end else begin
      locked_q <= locked;
      evt_sync <= locked_q && !locked;
      evt_drop <= rx_valid && clearing;
      if (rx_valid) begin
        if (clearing || !locked || !in_order || (rx_slot == 3'd5)) begin
          assembling <= 1'b0;
        end else begin
          assembling <= 1'b1;
          next_slot <= rx_slot + 3'd1;
          ref_stage[rx_slot] <= rx_ref;
          if (rx_slot < 3'd4) begin
            mic_stage[rx_slot[1:0]] <= rx_err;
          end
        end
      end else if (!locked) begin
        assembling <= 1'b0;
      end
    end
  end

  // frame start, overrun. CTRL.ADAPT and CTRL.LSHIFT are taken together at
  // the edge that accepts the frame and hold for its whole update.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      adapt_q <= 1'b0;
      lshift_q <= '0;
      evt_ovr <= 1'b0;
      x_ref <= '0;
      mic <= '0;
    end else begin
      evt_ovr <= 1'b0;
      if (state == STATE_IDLE) begin
        start_request <= 1'b0;
      end
      if (frame_complete) begin
        if (run || start_request) begin
          evt_ovr <= 1'b1;
        end else if (en) begin
          start_request <= 1'b1;
          adapt_q <= adapt;
          lshift_q <= lshift;
          x_ref <= {rx_ref, ref_stage[4], ref_stage[3], ref_stage[2], ref_stage[1], ref_stage[0]};
          mic <= {mic_stage[3], mic_stage[2], mic_stage[1], mic_stage[0]};
        end
      end
    end
  end

  // host memory request, a queue of one
  always_comb begin
    case (mem_space)
      SPACE_TAPS: index_valid = (mem_index < 9'd320);
      SPACE_COEFS: index_valid = (mem_index < 9'd288);
      SPACE_LATTICE: index_valid = !mem_we;
      default: index_valid = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_we <= 1'b0;
      pending_space <= '0;
      pending_index <= '0;
      pending_wdata <= '0;
      evt_merr <= 1'b0;
    end else begin
      evt_merr <= 1'b0;
      if ((state == STATE_HOST_WAIT) && (lat_host_rvalid || (|host_ack))) begin
        pending <= 1'b0;
      end
      if (mem_go) begin
        if (pending || clearing || !index_valid) begin
          evt_merr <= 1'b1;
        end else begin
          pending <= 1'b1;
          pending_we <= mem_we;
          pending_space <= mem_space;
          pending_index <= mem_index;
          pending_wdata <= mem_wdata;
        end
      end
    end
  end

  // space 1 index 72 s + k goes to lane k mod N at 320 + 4 (k div N) + s
  assign map_local = map_error / 7'(N_LANES);
  assign map_lane = map_error % 7'(N_LANES);
  assign target_rdata = host_rdata[32 * target_lane +: 32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_speaker <= '0;
      map_error <= '0;
      target_lane <= '0;
      host_en <= '0;
      host_we <= 1'b0;
      host_addr <= '0;
      host_wdata <= '0;
      lat_host_rd <= 1'b0;
      lat_host_addr <= '0;
      mem_rdone <= 1'b0;
      mem_rdata <= '0;
    end else begin
      host_en <= '0;
      lat_host_rd <= 1'b0;
      mem_rdone <= 1'b0;
      if (state == STATE_HOST_MAP) begin
        if (pending_index >= 9'd216) begin
          map_speaker <= 2'd3;
          map_error <= 7'(pending_index - 9'd216);
        end else if (pending_index >= 9'd144) begin
          map_speaker <= 2'd2;
          map_error <= 7'(pending_index - 9'd144);
        end else if (pending_index >= 9'd72) begin
          map_speaker <= 2'd1;
          map_error <= 7'(pending_index - 9'd72);
        end else begin
          map_speaker <= 2'd0;
          map_error <= 7'(pending_index);
        end
      end
      if (state == STATE_HOST_ISSUE) begin
        host_we <= pending_we;
        host_wdata <= pending_wdata;
        if (pending_space == SPACE_LATTICE) begin
          lat_host_rd <= 1'b1;
          lat_host_addr <= pending_index;
          target_lane <= '0;
        end else if (pending_space == SPACE_COEFS) begin
          host_en <= N_LANES'(1) << map_lane;
          host_addr <= 9'd320 + {map_local[6:0], map_speaker};
          target_lane <= map_lane[2:0];
        end else begin
          host_en <= pending_we ? {N_LANES{1'b1}} : N_LANES'(1);
          host_addr <= pending_index;
          target_lane <= '0;
        end
      end
      if (state == STATE_HOST_WAIT) begin
        if (lat_host_rvalid) begin
          mem_rdata <= lat_host_rdata;
          mem_rdone <= 1'b1;
        end else if ((|host_ack) && !pending_we) begin
          mem_rdata <= target_rdata;
          mem_rdone <= 1'b1;
        end
      end
    end
  end

  // schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_CLEAR;
      count <= '0;
      clear <= 1'b1;
      clear_addr <= '0;
      lat_start <= 1'b0;
      out_start <= 1'b0;
      adapt_start <= 1'b0;
      run <= 1'b0;
      out_seen <= 1'b0;
      frame_ptr <= '0;
      frames <= '0;
      update_count <= '0;
      ucycles <= '0;
      evt_upd <= 1'b0;
    end else begin
      lat_start <= 1'b0;
      out_start <= 1'b0;
      adapt_start <= 1'b0;
      evt_upd <= 1'b0;
      if (run) begin
        update_count <= update_count + 32'd1;
      end
      if (out_ready) begin
        out_seen <= 1'b1;
      end
      case (state)
        STATE_CLEAR: begin
          clear_addr <= clear_addr + 9'd1;
          if (clear_addr == 9'd511) begin
            clear <= 1'b0;
            count <= '0;
            state <= STATE_CLEAR_TAIL;
          end
        end

        // the units register the last clear write before it reaches their macros
        STATE_CLEAR_TAIL: begin
          count <= count + 3'd1;
          if (count == 3'd7) begin
            state <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (start_request) begin
            state <= STATE_START;
            run <= 1'b1;
            out_seen <= 1'b0;
            frames <= frames + 32'd1;
            update_count <= '0;
          end else if (pending) begin
            state <= STATE_HOST_MAP;
          end
        end

        // one cycle for the clock gates to open
        STATE_START: begin
          lat_start <= 1'b1;
          state <= STATE_LATTICE;
        end

        STATE_LATTICE: begin
          count <= '0;
          if (lat_done) begin
            state <= STATE_GAP;
          end
        end

        // the lanes write the last backward errors two cycles after the bus
        STATE_GAP: begin
          count <= count + 3'd1;
          if (count == 3'd3) begin
            out_start <= 1'b1;
            state <= STATE_OUTPUT;
          end
        end

        STATE_OUTPUT: begin
          if (out_done) begin
            if (adapt_q) begin
              adapt_start <= 1'b1;
              state <= STATE_ADAPT;
            end else begin
              state <= STATE_FINISH;
            end
          end
        end

        STATE_ADAPT: begin
          if (adapt_done) begin
            state <= STATE_FINISH;
          end
        end

        STATE_FINISH: begin
          if (out_seen || out_ready) begin
            run <= 1'b0;
            evt_upd <= 1'b1;
            ucycles <= update_count + 32'd1;
            frame_ptr <= (frame_ptr == 5'd19) ? 5'd0 : frame_ptr + 5'd1;
            state <= STATE_IDLE;
          end
        end

        STATE_HOST_MAP: begin
          state <= STATE_HOST_ISSUE;
        end

        STATE_HOST_ISSUE: begin
          state <= STATE_HOST_WAIT;
        end

        STATE_HOST_WAIT: begin
          if (lat_host_rvalid || (|host_ack)) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // speaker words to the TDM port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_load <= 1'b0;
      evt_out <= 1'b0;
    end else begin
      tx_load <= out_ready;
      evt_out <= out_ready;
    end
  end

  // clock enables, held a few cycles after the work so that pipelines and done pulses settle
  assign lattice_work = clearing || (state == STATE_START) || (state == STATE_LATTICE) || (state == STATE_GAP)
                      || (host_phase && (pending_space == SPACE_LATTICE));
  assign lane_work = clearing || run || (host_phase && (pending_space != SPACE_LATTICE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lattice_hold <= '0;
      lane_hold <= '0;
      lat_clk_en <= 1'b1;
      lane_clk_en <= 1'b1;
    end else begin
      lattice_hold <= lattice_work ? 3'd7 : ((lattice_hold != 3'd0) ? lattice_hold - 3'd1 : 3'd0);
      lane_hold <= lane_work ? 3'd7 : ((lane_hold != 3'd0) ? lane_hold - 3'd1 : 3'd0);
      lat_clk_en <= lattice_work || (lattice_hold != 3'd0);
      lane_clk_en <= lane_work || (lane_hold != 3'd0);
    end
  end

endmodule
