// =====================================================================
// vtx_spine.sv: two-stage word broadcast to the partitions
// =====================================================================

module vtx_spine
  import vtx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   word_valid,
  input  logic [31:0]            word_data,

  output logic [PARTS-1:0]       bc_valid,
  output logic [PARTS-1:0][31:0] bc_data,
  output logic                   busy
);

  logic                 stage_valid;
  logic [31:0]          stage_data;
  logic                 stage_table;
  logic [PARTS-1:0]     send;

  // ===================================================================
  // Stage 1, beside the FIFO
  // ===================================================================

  always_ff @(posedge clk) begin
    stage_data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= word_valid;
  end

  assign stage_table = (stage_data[31:30] == KIND_TABLE);

  // ===================================================================
  // Stage 2, one copy beside each partition
  // ===================================================================

  // Each copy loads only the words it sends. Besides saving power, this
  // keeps synthesis from merging the four copies into one register.
  for (genvar p = 0; p < PARTS; p++) begin : g_copy
    assign send[p] = stage_valid & (!stage_table | (stage_data[29:28] == 2'(p)));

    always_ff @(posedge clk) begin
      if (!rst_n)
        bc_valid[p] <= 1'b0;
      else
        bc_valid[p] <= send[p];
    end

    always_ff @(posedge clk) begin
      if (send[p])
        bc_data[p] <= stage_data;
    end
  end

  assign busy = stage_valid | (|bc_valid);

endmodule
