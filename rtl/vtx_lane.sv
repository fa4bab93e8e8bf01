// =====================================================================
// vtx_lane.sv: residual, range check and bin of one vertex
// =====================================================================

module vtx_lane (
  input  logic        clk,
  input  logic [12:0] offset,
  input  logic [7:0]  travel_time,
  output logic        in_range,
  output logic [8:0]  bin
);

  logic [12:0] residual;

  // Offset is the hit time less RESIDUAL_BASE, signed
  assign residual = offset - {5'd0, travel_time};

  always_ff @(posedge clk) begin
    in_range <= residual[12:10] == 3'd0;
    bin      <= residual[9:1];
  end

endmodule
