// Single-port memory model for the monitor run

module SRAM_1P_behavioral_bm_bist #(
  parameter P_DATA_WIDTH = 64,
  parameter P_ADDR_WIDTH = 8
) (
  input  logic                    A_CLK,
  input  logic                    A_MEN,
  input  logic                    A_WEN,
  input  logic                    A_REN,
  input  logic [P_ADDR_WIDTH-1:0] A_ADDR,
  input  logic                    A_DLY,
  input  logic [P_DATA_WIDTH-1:0] A_DIN,
  output logic [P_DATA_WIDTH-1:0] A_DOUT,
  input  logic [P_DATA_WIDTH-1:0] A_BM,
  input  logic                    A_BIST_CLK,
  input  logic                    A_BIST_EN,
  input  logic                    A_BIST_MEN,
  input  logic                    A_BIST_WEN,
  input  logic                    A_BIST_REN,
  input  logic [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  logic [P_DATA_WIDTH-1:0] A_BIST_DIN,
  input  logic [P_DATA_WIDTH-1:0] A_BIST_BM
);

  logic [P_DATA_WIDTH-1:0] memory [2**P_ADDR_WIDTH];

  // Write under the bit mask, read the old word
  always @(posedge A_CLK) begin
    if (A_MEN && A_REN) A_DOUT <= memory[A_ADDR];
    if (A_MEN && A_WEN) memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
  end

endmodule
