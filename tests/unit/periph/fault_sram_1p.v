module RM_IHPSG13_1P_512x32_c2_bm_bist (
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
    input  [31:0] A_BIST_BM
);

    // one bit of one address flipped on a chosen read
    parameter FAULT_ON = 0;
    parameter FAULT_ADDR = 0;
    parameter FAULT_BIT = 0;
    // 0 corrupts every read of the address, n only the n-th
    parameter FAULT_READ = 0;

    wire [31:0] good_dout;
    reg         corrupt = 1'b0;
    integer     reads = 0;

    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH(32),
        .P_ADDR_WIDTH(9)
    ) i_SRAM_1P_behavioral_bm_bist (
        .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DLY(A_DLY),
        .A_DIN(A_DIN), .A_DOUT(good_dout), .A_BM(A_BM), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN),
        .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN),
        .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
    );

    wire       clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire       men = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire       wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire       ren = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [8:0] addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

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

    assign A_DOUT = good_dout ^ ({31'd0, corrupt} << FAULT_BIT);

endmodule
