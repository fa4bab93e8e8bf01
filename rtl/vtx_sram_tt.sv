// =====================================================================
// vtx_sram_tt.sv: time-table macro, 512 x 64 single port
// =====================================================================

module vtx_sram_tt (
  input  logic        clk,
  input  logic        scan_en,

  // Functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  logic macro_men;
  logic macro_bist_en;
  logic macro_bist_men;

  // ---------------------------------------------------------------------
  // Enables held off in scan shift
  // ---------------------------------------------------------------------

  // The input registers shift with the chains, so each enable passes one
  // kit gate (enable and not scan_en) that synthesis cannot merge or split.
  sg13g2_nor2b_1 u_men_gate (
    .A   (scan_en),
    .B_N (men),
    .Y   (macro_men)
  );

  sg13g2_nor2b_1 u_bist_en_gate (
    .A   (scan_en),
    .B_N (bist_en),
    .Y   (macro_bist_en)
  );

  sg13g2_nor2b_1 u_bist_men_gate (
    .A   (scan_en),
    .B_N (bist_men),
    .Y   (macro_bist_men)
  );

  // ---------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

endmodule
