// =====================================================================
// vtx_pkg.sv: shared sizes and word kinds
// =====================================================================

package vtx_pkg;

  // Vertex lanes per partition, 6 or 8
  localparam int LANES = 8;
  localparam int BANKS = LANES / 2;
  localparam int PARTS = 4;
  localparam int MACROS = BANKS + 1;

  // Input word kinds, bits [31:30]
  localparam logic [1:0] KIND_HIT   = 2'b00;
  localparam logic [1:0] KIND_END   = 2'b01;
  localparam logic [1:0] KIND_TABLE = 2'b10;
  localparam logic [1:0] KIND_REG   = 2'b11;

  // Register addresses
  localparam logic [5:0] REG_RESIDUAL_BASE = 6'h00;
  localparam logic [5:0] REG_CHIP_INDEX    = 6'h01;

  // Peak word sent from partition to merge
  localparam int PEAK_BITS = 20;

endpackage
