// Simulation model of the kit's 256x64 single-port SRAM; the BIST port takes over while A_BIST_EN is high
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [63:0] A_DIN,
  input A_DLY,
  output [63:0] A_DOUT,
  input [63:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM
);
  wire bist = A_BIST_EN;

  sdu_tb_sram_core #(
    .WORDS(256),
    .BITS(64),
    .KIND("banks")
  ) core (
    .clock(bist ? A_BIST_CLK : A_CLK),
    .memory_enable(bist ? A_BIST_MEN : A_MEN),
    .write_enable(bist ? A_BIST_WEN : A_WEN),
    .read_enable(bist ? A_BIST_REN : A_REN),
    .address(bist ? A_BIST_ADDR : A_ADDR),
    .write_data(bist ? A_BIST_DIN : A_DIN),
    .bit_mask(bist ? A_BIST_BM : A_BM),
    .read_data(A_DOUT)
  );
endmodule
