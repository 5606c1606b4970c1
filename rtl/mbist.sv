module mbist #(
  parameter int N_MACROS = 9
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bist_mode,
  output logic [14:0]         bist_bus,
  output logic                bist_done,
  input  logic [N_MACROS-1:0] fails,
  output logic                bist_fail
);

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  // the collar compares four edges after the controller issues a read
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN,
    DONE
  } state_t;

  state_t      state;
  logic [2:0]  element;
  logic        second_op;
  logic [8:0]  count;
  logic [2:0]  drain_count;
  logic        two_ops;
  logic        is_read;
  logic        descending;
  logic [8:0]  address;
  logic        last_op;

  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign is_read = element != 3'd0 && !second_op;
  assign descending = element >= 3'd3;
  assign address = descending ? ~count : count;
  assign last_op = element == LAST_ELEMENT && count == 9'd511;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      second_op <= 1'b0;
      count <= '0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_mode) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            count <= count + 9'd1;
            if (count == 9'd511) begin
              element <= element + 3'd1;
            end
            if (last_op) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_CYCLES) begin
            state <= DONE;
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  // bus to the collars: {cmp, exp, data, ren, wen, men, addr}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_bus <= '0;
    end else if (state == MARCH) begin
      bist_bus <= {is_read, ~element[0], element[0], is_read, !is_read, 1'b1, address};
    end else begin
      bist_bus <= '0;
    end
  end

  // result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (state == DRAIN && drain_count == DRAIN_CYCLES) begin
      bist_done <= 1'b1;
      bist_fail <= |fails;
    end
  end

endmodule
