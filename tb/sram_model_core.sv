// Single-port SRAM with BIST port, an optional stuck-at-1 cell and an optional coupling fault, for simulation only
module sdu_tb_sram_core #(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  parameter string KIND = "banks"
) (
  input logic clock,
  input logic memory_enable,
  input logic write_enable,
  input logic read_enable,
  input logic [$clog2(WORDS)-1:0] address,
  input logic [BITS-1:0] write_data,
  input logic [BITS-1:0] bit_mask,
  output logic [BITS-1:0] read_data
);
  localparam int FAULT_WORD = WORDS - 1;
  localparam int FAULT_BIT = 5;
  // +sram_coupling: a one written to the fault bit of this word sets that bit of the word below, which only
  // a descending march element finds
  localparam int COUPLING_AGGRESSOR = 1;

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] data_out;
  logic [BITS-1:0] stored;
  bit faulty;
  bit coupled;
  string chosen;

  // +sram_fault=tree,moments,banks plants the cell in every SRAM of the kinds named
  initial begin
    faulty = 1'b0;
    if ($value$plusargs("sram_fault=%s", chosen))
      for (int i = 0; i + KIND.len() <= chosen.len(); i++)
        if (chosen.substr(i, i + KIND.len() - 1) == KIND)
          faulty = 1'b1;
    coupled = 1'b0;
    if ($value$plusargs("sram_coupling=%s", chosen))
      for (int i = 0; i + KIND.len() <= chosen.len(); i++)
        if (chosen.substr(i, i + KIND.len() - 1) == KIND)
          coupled = 1'b1;
  end

  always @(posedge clock) begin
    if (memory_enable && write_enable) begin
      stored = (memory[address] & ~bit_mask) | (write_data & bit_mask);
      if (faulty && address == FAULT_WORD)
        stored[FAULT_BIT] = 1'b1;
      memory[address] <= stored;
      if (coupled && address == COUPLING_AGGRESSOR && stored[FAULT_BIT])
        memory[COUPLING_AGGRESSOR - 1][FAULT_BIT] <= 1'b1;
      if (read_enable)
        data_out <= stored;
    end
    else if (memory_enable && read_enable) begin
      stored = memory[address];
      if (faulty && address == FAULT_WORD)
        stored[FAULT_BIT] = 1'b1;
      data_out <= stored;
    end
  end

  assign read_data = data_out;
endmodule
