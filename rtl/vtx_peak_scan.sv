// =====================================================================
// vtx_peak_scan.sv: 10-ns sliding sum and peak of one bank
// =====================================================================

module vtx_peak_scan (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,

  // Scanned words in address order
  input  logic        word_valid,
  input  logic [6:0]  word_index,
  input  logic [31:0] word,

  // Peak of the vertex whose last word has just been summed
  output logic        peak_valid,
  output logic [19:0] peak,

  output logic        busy
);

  logic        gated_clk;
  logic        enable;

  logic [31:0] previous;
  logic [7:0]  p0;
  logic [7:0]  p1;
  logic [7:0]  p2;
  logic [7:0]  p3;
  logic [7:0]  c0;
  logic [7:0]  c1;
  logic [7:0]  c2;
  logic [7:0]  c3;
  logic [10:0] sum [4];
  logic        s1_gt_s0;
  logic        s2_gt_s1;
  logic        s3_gt_s2;
  logic        s2_gt_s0;
  logic        s3_gt_s1;
  logic        s3_gt_s0;
  logic [1:0]  choice;

  logic        group_valid;
  logic        group_first;
  logic        group_last;
  logic [10:0] group_sum;
  logic [8:0]  group_bin;
  logic        take;
  logic [10:0] best_sum;
  logic [8:0]  best_bin;

  // ---------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------

  assign busy   = group_valid;
  assign enable = reset || word_valid || group_valid;

  vtx_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------
  // Sums of the four start bins of the previous word
  // ---------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    previous <= word;
  end

  assign p0 = previous[7:0];
  assign p1 = previous[15:8];
  assign p2 = previous[23:16];
  assign p3 = previous[31:24];
  assign c0 = word[7:0];
  assign c1 = word[15:8];
  assign c2 = word[23:16];
  assign c3 = word[31:24];

  assign sum[0] = 11'(p0) + 11'(p1) + 11'(p2) + 11'(p3) + 11'(c0);
  assign sum[1] = 11'(p1) + 11'(p2) + 11'(p3) + 11'(c0) + 11'(c1);
  assign sum[2] = 11'(p2) + 11'(p3) + 11'(c0) + 11'(c1) + 11'(c2);
  assign sum[3] = 11'(p3) + 11'(c0) + 11'(c1) + 11'(c2) + 11'(c3);

  // Neighbouring start bins differ by the byte that enters less the byte
  // that leaves, so the comparisons need only short sums and run beside
  // the full sums.
  assign s1_gt_s0 = c1 > p0;
  assign s2_gt_s1 = c2 > p1;
  assign s3_gt_s2 = c3 > p2;
  assign s2_gt_s0 = 9'(c1) + 9'(c2) > 9'(p0) + 9'(p1);
  assign s3_gt_s1 = 9'(c2) + 9'(c3) > 9'(p1) + 9'(p2);
  assign s3_gt_s0 = 10'(c1) + 10'(c2) + 10'(c3) > 10'(p0) + 10'(p1) + 10'(p2);

  // Largest sum, earliest start bin on a tie
  always_comb begin
    if (s3_gt_s0 && s3_gt_s1 && s3_gt_s2) begin
      choice = 2'd3;
    end else if (s2_gt_s0 && s2_gt_s1 && !s3_gt_s2) begin
      choice = 2'd2;
    end else if (s1_gt_s0 && !s2_gt_s1 && !s3_gt_s1) begin
      choice = 2'd1;
    end else begin
      choice = 2'd0;
    end
  end

  // The first word of each vertex has no previous word
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= word_valid && word_index != 7'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    group_first <= word_index == 7'd1;
    group_last  <= word_index == 7'd127;
    group_sum   <= sum[choice];
    group_bin   <= {word_index - 7'd1, choice};
  end

  // ---------------------------------------------------------------------
  // Running peak
  // ---------------------------------------------------------------------

  assign take       = group_first || group_sum > best_sum;
  assign peak       = take ? {group_sum, group_bin} : {best_sum, best_bin};
  assign peak_valid = group_valid && group_last;

  // The first group of each vertex overwrites the peak, so it needs no
  // clear, and a load in a cycle without a group is harmless.
  always_ff @(posedge gated_clk) begin
    {best_sum, best_bin} <= peak;
  end

endmodule
