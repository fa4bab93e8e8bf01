// =====================================================================
// vtx_regs.sv: top copy of the configuration registers
// =====================================================================

module vtx_regs
  import vtx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Decoded word
  input  logic       word_valid,
  input  logic [1:0] word_kind,
  input  logic [5:0] word_address,
  input  logic [3:0] word_value,

  output logic [3:0] chip_index
);

  // RESIDUAL_BASE is kept only in the partitions, where the lanes use it
  always_ff @(posedge clk) begin
    if (!rst_n)
      chip_index <= 4'd0;
    else if (word_valid && word_kind == KIND_REG && word_address == REG_CHIP_INDEX)
      chip_index <= word_value;
  end

endmodule
