module rev2_patch (
  input  logic       wr_valid,
  input  logic [6:0] wr_addr,
  input  logic       wr_data_7,
  input  logic       rd_req,
  input  logic [6:0] rd_addr,
  input  logic       evt_sat,
  input  logic       evt_upd,
  input  logic       adapt,
  input  logic       div,
  input  logic [1:0] div_count,
  input  logic       clamp_seen,
  input  logic       irq_enable_7,
  input  logic       rd_data_0_old,
  input  logic       rd_data_7_old,
  input  logic       irq_old,
  input  logic       mute_n_old,
  input  logic       fault_old,
  output logic       div_next,
  output logic [1:0] div_count_next,
  output logic       clamp_seen_next,
  output logic       irq_enable_7_next,
  output logic       adapt_run,
  output logic       rd_data_0_next,
  output logic       rd_data_7_next,
  output logic       irq_next,
  output logic       mute_n_next,
  output logic       fault_next
);

  logic div_clear;
  logic div_set;
  logic clamped;
  logic read_id;

  // divergence count
  assign div_clear = wr_valid && wr_addr == 7'h02 && wr_data_7;
  assign clamped = clamp_seen || evt_sat;
  assign div_set = evt_upd && clamped && div_count == 2'd3;
  assign div_next = div_set || (div && !div_clear);
  assign clamp_seen_next = !evt_upd && clamped;

  always_comb begin
    if (div_clear || div_set) begin
      div_count_next = 2'd0;
    end else if (evt_upd) begin
      div_count_next = clamped ? div_count + 2'd1 : 2'd0;
    end else begin
      div_count_next = div_count;
    end
  end

  assign irq_enable_7_next = (wr_valid && wr_addr == 7'h03) ? wr_data_7 : irq_enable_7;
  assign adapt_run = adapt && !div_next;

  // read data: ID 0x524E4305, STATUS[7], IRQEN[7]
  assign read_id = rd_req && rd_addr == 7'h00;
  assign rd_data_0_next = rd_data_0_old || read_id;
  assign rd_data_7_next = rd_data_7_old || (rd_req && ((rd_addr == 7'h02 && div) || (rd_addr == 7'h03 && irq_enable_7)));

  // pins; the mute register holds the inverted pin level
  assign irq_next = irq_old || (div && irq_enable_7);
  assign mute_n_next = mute_n_old && !div;
  assign fault_next = fault_old || div;

endmodule
