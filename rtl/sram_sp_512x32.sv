module sram_sp_512x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_mode,
  input  logic [14:0] bist_bus,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [31:0] dout;
  logic        read_enable;
  logic [8:0]  bist_addr;
  logic [31:0] bist_din;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;

  // a write leaves the output latch alone, so rdata keeps the last read
  assign read_enable = ~we;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (ce),
    .A_WEN       (we),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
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
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_fail  (bist_fail)
  );

endmodule
