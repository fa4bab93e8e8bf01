// =====================================================================
// vtx_sram_bank.sv: histogram bank macro, 256 x 32 two port
// =====================================================================

module vtx_sram_bank (
  input  logic        clk,
  input  logic        scan_en,

  // Functional port A
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  output logic [31:0] a_dout,

  // Functional port B
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  output logic [31:0] b_dout,

  // BIST port A
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic [31:0] a_bist_bm,

  // BIST port B
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic [31:0] b_bist_din,
  input  logic [31:0] b_bist_bm
);

  logic macro_a_men;
  logic macro_b_men;
  logic macro_a_bist_en;
  logic macro_b_bist_en;
  logic macro_a_bist_men;
  logic macro_b_bist_men;

  // ---------------------------------------------------------------------
  // Enables held off in scan shift
  // ---------------------------------------------------------------------

  // The input registers shift with the chains, so each enable passes one
  // kit gate (enable and not scan_en) that synthesis cannot merge or split.
  sg13g2_nor2b_1 u_a_men_gate (
    .A   (scan_en),
    .B_N (a_men),
    .Y   (macro_a_men)
  );

  sg13g2_nor2b_1 u_b_men_gate (
    .A   (scan_en),
    .B_N (b_men),
    .Y   (macro_b_men)
  );

  sg13g2_nor2b_1 u_a_bist_en_gate (
    .A   (scan_en),
    .B_N (a_bist_en),
    .Y   (macro_a_bist_en)
  );

  sg13g2_nor2b_1 u_b_bist_en_gate (
    .A   (scan_en),
    .B_N (b_bist_en),
    .Y   (macro_b_bist_en)
  );

  sg13g2_nor2b_1 u_a_bist_men_gate (
    .A   (scan_en),
    .B_N (a_bist_men),
    .Y   (macro_a_bist_men)
  );

  sg13g2_nor2b_1 u_b_bist_men_gate (
    .A   (scan_en),
    .B_N (b_bist_men),
    .Y   (macro_b_bist_men)
  );

  // ---------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_a_bist_en),
    .A_BIST_MEN  (macro_a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (a_bist_bm),
    .B_CLK       (clk),
    .B_MEN       (macro_b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_bm),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (macro_b_bist_en),
    .B_BIST_MEN  (macro_b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   (b_bist_bm)
  );

endmodule
