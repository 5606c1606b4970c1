module sram_tp_512x32 (
  input  logic        clk,
  input  logic        we,
  input  logic [8:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        re,
  input  logic [8:0]  raddr,
  output logic [31:0] rdata,
  input  logic        bist_mode,
  input  logic [14:0] bist_bus,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [31:0] dout;
  logic [8:0]  bist_addr;
  logic [31:0] bist_din;
  logic        bist_wen;
  logic        bist_ren;

  // port A writes and port B reads, in function and in BIST alike
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (we),
    .A_WEN       (we),
    .A_REN       (1'b0),
    .A_ADDR      (waddr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_wen),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (re),
    .B_WEN       (1'b0),
    .B_REN       (re),
    .B_ADDR      (raddr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_mode),
    .B_BIST_MEN  (bist_ren),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // capture register, the only load of DOUT
  always_ff @(posedge clk or negedge bist_clear) begin
    if (!bist_clear) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

  mbist_collar u_collar (
    .clk        (clk),
    .bist_clear (bist_clear),
    .bist_bus   (bist_bus),
    .capture    (rdata),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_men   (),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_fail  (bist_fail)
  );

endmodule
