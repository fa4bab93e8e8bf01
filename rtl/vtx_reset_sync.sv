// =====================================================================
// vtx_reset_sync.sv: reset synchronizers for the core clock
// =====================================================================

module vtx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic core_rst_n
);

  logic port_stage1;
  logic port_stage2;
  logic core_stage1;
  logic core_stage2;

  // Port controls: asserted at once, released on a clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_stage1 <= 1'b0;
      port_stage2 <= 1'b0;
    end else begin
      port_stage1 <= 1'b1;
      port_stage2 <= port_stage1;
    end
  end

  // Core logic: asserted and released on clock edges, so that an
  // rst_n edge never reaches a register that feeds a memory input
  always_ff @(posedge clk) begin
    core_stage1 <= rst_n;
    core_stage2 <= core_stage1;
  end

  // Scan test drives the resets from the pin
  assign port_rst_n = test_mode ? rst_n : port_stage2;
  assign core_rst_n = test_mode ? rst_n : core_stage2;

endmodule
