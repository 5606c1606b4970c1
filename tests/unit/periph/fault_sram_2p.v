module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [8:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [8:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    // one bit of one address flipped on a chosen port B read
    parameter FAULT_ON = 0;
    parameter FAULT_ADDR = 0;
    parameter FAULT_BIT = 0;
    parameter FAULT_READ = 0;

    wire [31:0] good_dout;
    reg         corrupt = 1'b0;
    integer     reads = 0;

    SRAM_2P_behavioral_bm_bist #(
        .P_DATA_WIDTH(32),
        .P_ADDR_WIDTH(9)
    ) i_SRAM_2P_behavioral_bm_bist (
        .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DLY(A_DLY),
        .A_DIN(A_DIN), .A_DOUT(A_DOUT), .A_BM(A_BM), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN),
        .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN),
        .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM),
        .B_CLK(B_CLK), .B_MEN(B_MEN), .B_WEN(B_WEN), .B_REN(B_REN), .B_ADDR(B_ADDR), .B_DLY(B_DLY),
        .B_DIN(B_DIN), .B_DOUT(good_dout), .B_BM(B_BM), .B_BIST_CLK(B_BIST_CLK), .B_BIST_EN(B_BIST_EN),
        .B_BIST_MEN(B_BIST_MEN), .B_BIST_WEN(B_BIST_WEN), .B_BIST_REN(B_BIST_REN),
        .B_BIST_ADDR(B_BIST_ADDR), .B_BIST_DIN(B_BIST_DIN), .B_BIST_BM(B_BIST_BM)
    );

    wire       clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire       men = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire       wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
    wire       ren = B_BIST_EN ? B_BIST_REN : B_REN;
    wire [8:0] addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;

    always @(posedge clock) begin
        if (men && ren && !wen) begin
            if (addr == FAULT_ADDR) begin
                reads = reads + 1;
                corrupt <= FAULT_ON && (FAULT_READ == 0 || FAULT_READ == reads);
            end else begin
                corrupt <= 1'b0;
            end
        end
    end

    assign B_DOUT = good_dout ^ ({31'd0, corrupt} << FAULT_BIT);

endmodule
