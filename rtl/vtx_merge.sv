// =====================================================================
// vtx_merge.sv: best of the vertex peaks and primitive output
// =====================================================================

module vtx_merge
  import vtx_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  port_rst_n,
  input  logic                                  scan_en,

  // Partition peaks
  input  logic [PARTS-1:0]                      pk_valid,
  input  logic [PARTS-1:0][BANKS*PEAK_BITS-1:0] pk_peak,

  // Window record
  input  logic [9:0]                            record_tag,
  input  logic [10:0]                           record_hits,
  input  logic [9:0]                            record_flags,
  input  logic [3:0]                            record_chip,

  // Primitive
  output logic                                  out_valid,
  output logic [31:0]                           out_data,
  output logic                                  primitive_done
);

  localparam int SUM_BITS = 11;
  localparam int BIN_BITS = 9;

  logic                                  merge_clk;
  logic                                  merge_enable;

  logic                                  peak_valid;
  logic [PARTS-1:0][BANKS*PEAK_BITS-1:0] peak;
  logic [PARTS-1:0][SUM_BITS-1:0]        bank_sum;
  logic [PARTS-1:0][BIN_BITS-1:0]        bank_bin;
  logic [PARTS-1:0][1:0]                 bank_index;

  logic                                  stage_valid;
  logic [PARTS-1:0][SUM_BITS-1:0]        stage_sum;
  logic [PARTS-1:0][BIN_BITS-1:0]        stage_bin;
  logic [PARTS-1:0][1:0]                 stage_bank;

  logic                                  low_upper;
  logic                                  high_upper;
  logic                                  high_wins;
  logic [1:0]                            round_part;
  logic [SUM_BITS-1:0]                   low_sum;
  logic [SUM_BITS-1:0]                   high_sum;
  logic [SUM_BITS-1:0]                   round_sum;
  logic [BIN_BITS-1:0]                   round_bin;
  logic [4:0]                            round_vertex;
  logic                                  round_wins;

  logic                                  second_half;
  logic                                  final_valid;
  logic [SUM_BITS-1:0]                   best_sum;
  logic [BIN_BITS-1:0]                   best_bin;
  logic [4:0]                            best_vertex;
  logic                                  first_word_out;

  // ===================================================================
  // Clock gate
  // ===================================================================

  assign merge_enable = pk_valid[0] | peak_valid | stage_valid | final_valid | out_valid;

  vtx_clock_gate u_gate (
    .clk       (clk),
    .enable    (merge_enable),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  // ===================================================================
  // Control
  // ===================================================================

  // All partitions pulse together, so partition 0 stands for them all
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_valid  <= 1'b0;
      stage_valid <= 1'b0;
      final_valid <= 1'b0;
      second_half <= 1'b0;
    end else begin
      peak_valid  <= pk_valid[0];
      stage_valid <= peak_valid;
      final_valid <= stage_valid & second_half;
      if (stage_valid)
        second_half <= !second_half;
    end
  end

  // ===================================================================
  // Peak register
  // ===================================================================

  // The data registers load on every gated edge. Each is read only in
  // the cycle after its valid, so no enable is needed.
  always_ff @(posedge merge_clk) begin
    peak <= pk_peak;
  end

  // ===================================================================
  // Stage 1, best bank of each partition
  // ===================================================================

  // Within a partition and half, a later bank is a higher vertex, so it
  // must be strictly larger to win
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic [SUM_BITS-1:0] sum;
    logic [BIN_BITS-1:0] bin;
    logic [1:0]          index;

    always_comb begin
      sum   = peak[p][BIN_BITS +: SUM_BITS];
      bin   = peak[p][0 +: BIN_BITS];
      index = 2'd0;
      for (int j = 1; j < BANKS; j++) begin
        if (peak[p][j*PEAK_BITS+BIN_BITS +: SUM_BITS] > sum) begin
          sum   = peak[p][j*PEAK_BITS+BIN_BITS +: SUM_BITS];
          bin   = peak[p][j*PEAK_BITS +: BIN_BITS];
          index = 2'(j);
        end
      end
    end

    assign bank_sum[p]   = sum;
    assign bank_bin[p]   = bin;
    assign bank_index[p] = index;
  end

  always_ff @(posedge merge_clk) begin
    stage_sum  <= bank_sum;
    stage_bin  <= bank_bin;
    stage_bank <= bank_index;
  end

  // ===================================================================
  // Stage 2, best partition and running best
  // ===================================================================

  // Pairs of partitions, the lower one keeping a tie
  assign low_upper  = stage_sum[1] > stage_sum[0];
  assign high_upper = stage_sum[3] > stage_sum[2];
  assign low_sum    = low_upper ? stage_sum[1] : stage_sum[0];
  assign high_sum   = high_upper ? stage_sum[3] : stage_sum[2];
  assign high_wins  = high_sum > low_sum;

  assign round_part   = high_wins ? {1'b1, high_upper} : {1'b0, low_upper};
  assign round_sum    = high_wins ? high_sum : low_sum;
  assign round_bin    = stage_bin[round_part];
  assign round_vertex = {round_part, stage_bank[round_part], second_half};

  // Peaks arrive out of vertex order, so the running best loses a tie
  // to a lower vertex number. Vertex numbers within a window are all
  // different, which leaves the partitions to break ties on the bin.
  assign round_wins = !second_half
                    | (round_sum > best_sum)
                    | ((round_sum == best_sum) & (round_vertex < best_vertex));

  always_ff @(posedge merge_clk) begin
    if (stage_valid && round_wins) begin
      best_sum    <= round_sum;
      best_bin    <= round_bin;
      best_vertex <= round_vertex;
    end
  end

  // ===================================================================
  // Output
  // ===================================================================

  assign first_word_out = (out_data[31:30] == 2'b10);
  assign primitive_done = (out_data[31:30] == 2'b11);

  always_ff @(posedge merge_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (final_valid) begin
      out_valid <= 1'b1;
      out_data  <= {2'b10, record_tag, record_chip, best_vertex, best_sum};
    end else if (first_word_out) begin
      out_valid <= 1'b1;
      out_data  <= {2'b11, best_bin, record_hits, record_flags};
    end else begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end
  end

  peaks_together: assert property (@(posedge clk) disable iff (!port_rst_n) (pk_valid == '0) || (pk_valid == '1));

endmodule
