module SRAM_1P_behavioral_bm_bist #(
  parameter int P_DATA_WIDTH = 32,
  parameter int P_ADDR_WIDTH = 9
) (
  input  wire [P_ADDR_WIDTH-1:0] A_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_DIN,
  input  wire [P_DATA_WIDTH-1:0] A_BM,
  input  wire                    A_MEN,
  input  wire                    A_WEN,
  input  wire                    A_REN,
  input  wire                    A_CLK,
  input  wire                    A_DLY,
  output wire [P_DATA_WIDTH-1:0] A_DOUT,
  input  wire                    A_BIST_EN,
  input  wire [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_DIN,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_BM,
  input  wire                    A_BIST_MEN,
  input  wire                    A_BIST_WEN,
  input  wire                    A_BIST_REN,
  input  wire                    A_BIST_CLK
);

  logic [P_DATA_WIDTH-1:0] memory [0:2**P_ADDR_WIDTH-1];
  logic [P_DATA_WIDTH-1:0] read_data;
  string                   path;

  initial begin
    path = $sformatf("%m");
  end

  // port select
  wire                    bist = A_BIST_EN == 1'b1;
  wire [P_ADDR_WIDTH-1:0] address = bist ? A_BIST_ADDR : A_ADDR;
  wire [P_DATA_WIDTH-1:0] data = bist ? A_BIST_DIN : A_DIN;
  wire [P_DATA_WIDTH-1:0] mask = bist ? A_BIST_BM : A_BM;
  wire                    enable = bist ? A_BIST_MEN : A_MEN;
  wire                    write = bist ? A_BIST_WEN : A_WEN;
  wire                    read = bist ? A_BIST_REN : A_REN;
  wire                    clock = bist ? A_BIST_CLK : A_CLK;

  // a stuck cell holds its value whatever is written
  function automatic logic [P_DATA_WIDTH-1:0] stuck(input logic [P_ADDR_WIDTH-1:0] at, input logic [P_DATA_WIDTH-1:0] word);
    if (at == rnc_tb_fault::word && rnc_tb_fault::hits(path)) begin
      word[rnc_tb_fault::position] = rnc_tb_fault::value;
    end
    return word;
  endfunction

  function automatic bit raises_aggressor(input logic [P_ADDR_WIDTH-1:0] at, input logic [P_DATA_WIDTH-1:0] old_word,
                                          input logic [P_DATA_WIDTH-1:0] new_word);
    return at == rnc_tb_fault::aggressor && rnc_tb_fault::couples(path)
           && old_word[rnc_tb_fault::position] === 1'b0 && new_word[rnc_tb_fault::position] === 1'b1;
  endfunction

  // write with bit mask and write-through, else read
  always @(posedge clock) begin
    if (enable == 1'b1 && write == 1'b1) begin
      memory[address] <= stuck(address, (memory[address] & ~mask) | (data & mask));
      if (raises_aggressor(address, memory[address], (memory[address] & ~mask) | (data & mask))) begin
        memory[rnc_tb_fault::word][rnc_tb_fault::position] <= 1'b1;
      end
      if (read == 1'b1) begin
        read_data <= stuck(address, (memory[address] & ~mask) | (data & mask));
      end
    end else if (enable == 1'b1 && read == 1'b1) begin
      read_data <= memory[address];
    end
  end

  assign A_DOUT = read_data;

endmodule
