// =====================================================================
// sim_clock_gates.v: simulation models of the kit's clock gates
// =====================================================================

// Yosys reads no model from a clock-gating cell's Liberty group, so
// both gates are written here from their state tables: a latch open
// while CLK is low, and GCLK = CLK & latch.

module sg13g2_lgcp_1 (CLK, GATE, GCLK);
  input  CLK;
  input  GATE;
  output GCLK;

  reg enable;

  always @*
    if (!CLK) enable = GATE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input  CLK;
  input  GATE;
  input  SCE;
  output GCLK;

  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
