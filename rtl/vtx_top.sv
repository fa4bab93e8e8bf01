// =====================================================================
// vtx_top.sv: vertex-fit trigger engine top level
// =====================================================================

module vtx_top
  import vtx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Event builder stream
  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  // Trigger primitive
  output logic [31:0] out_data,
  output logic        out_valid,

  // Test access port
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int FIFO_DEPTH = 48;
  localparam int COUNT_BITS = 6;

  logic                                  port_rst_n;
  logic                                  core_rst_n;
  logic                                  part_rst_n;

  logic                                  word_valid;
  logic [31:0]                           word_data;
  logic                                  fifo_write;
  logic [COUNT_BITS-1:0]                 fifo_count;
  logic                                  read_valid;
  logic [31:0]                           read_data;
  logic                                  spine_busy;
  logic [3:0]                            chip_index;

  logic [9:0]                            record_tag;
  logic [10:0]                           record_hits;
  logic [9:0]                            record_flags;
  logic [3:0]                            record_chip;
  logic                                  primitive_done;

  logic [PARTS-1:0]                      bc_valid;
  logic [PARTS-1:0][31:0]                bc_data;
  logic [PARTS-1:0]                      pk_valid;
  logic [PARTS-1:0][BANKS*PEAK_BITS-1:0] pk_peak;

  logic                                  mbist_request;
  logic                                  mbist_done;
  logic                                  mbist_running;
  logic [PARTS*MACROS-1:0]               mbist_fail;
  logic [PARTS*5-1:0]                    status_fail;
  logic                                  bist_run;
  logic [PARTS-1:0]                      bist_busy;
  logic [PARTS-1:0]                      bist_done;
  logic [PARTS*MACROS-1:0]               bist_fail;

  // ===================================================================
  // Resets
  // ===================================================================

  vtx_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .port_rst_n (port_rst_n),
    .core_rst_n (core_rst_n)
  );

  // Partition reset, registered like every other partition input
  always_ff @(posedge clk) begin
    part_rst_n <= core_rst_n;
  end

  // ===================================================================
  // Input
  // ===================================================================

  vtx_decoder #(
    .FIFO_DEPTH (FIFO_DEPTH),
    .COUNT_BITS (COUNT_BITS)
  ) u_decoder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (port_rst_n),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .fifo_write     (fifo_write),
    .fifo_count     (fifo_count),
    .spine_busy     (spine_busy),
    .chip_index     (chip_index),
    .record_tag     (record_tag),
    .record_hits    (record_hits),
    .record_flags   (record_flags),
    .record_chip    (record_chip),
    .primitive_done (primitive_done),
    .mbist_request  (mbist_request),
    .mbist_done     (mbist_done),
    .mbist_running  (mbist_running),
    .mbist_fail     (mbist_fail),
    .bist_run       (bist_run),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  vtx_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .word_valid   (word_valid),
    .word_kind    (word_data[31:30]),
    .word_address (word_data[29:24]),
    .word_value   (word_data[3:0]),
    .chip_index   (chip_index)
  );

  vtx_hit_fifo #(
    .DEPTH      (FIFO_DEPTH),
    .COUNT_BITS (COUNT_BITS)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write      (fifo_write),
    .write_data (word_data),
    .read_valid (read_valid),
    .read_data  (read_data),
    .count      (fifo_count)
  );

  vtx_spine u_spine (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .word_valid (read_valid),
    .word_data  (read_data),
    .bc_valid   (bc_valid),
    .bc_data    (bc_data),
    .busy       (spine_busy)
  );

  // ===================================================================
  // Partitions
  // ===================================================================

  // Top scan segment k is inserted ahead of partition k/2, chain k mod 2
  vtx_part u_part0 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .bc_valid  (bc_valid[0]),
    .bc_data   (bc_data[0]),
    .pk_valid  (pk_valid[0]),
    .pk_peak   (pk_peak[0]),
    .bist_run  (bist_run),
    .bist_busy (bist_busy[0]),
    .bist_done (bist_done[0]),
    .bist_fail (bist_fail[0*MACROS +: MACROS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  vtx_part u_part1 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .bc_valid  (bc_valid[1]),
    .bc_data   (bc_data[1]),
    .pk_valid  (pk_valid[1]),
    .pk_peak   (pk_peak[1]),
    .bist_run  (bist_run),
    .bist_busy (bist_busy[1]),
    .bist_done (bist_done[1]),
    .bist_fail (bist_fail[1*MACROS +: MACROS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  vtx_part u_part2 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .bc_valid  (bc_valid[2]),
    .bc_data   (bc_data[2]),
    .pk_valid  (pk_valid[2]),
    .pk_peak   (pk_peak[2]),
    .bist_run  (bist_run),
    .bist_busy (bist_busy[2]),
    .bist_done (bist_done[2]),
    .bist_fail (bist_fail[2*MACROS +: MACROS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  vtx_part u_part3 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .bc_valid  (bc_valid[3]),
    .bc_data   (bc_data[3]),
    .pk_valid  (pk_valid[3]),
    .pk_peak   (pk_peak[3]),
    .bist_run  (bist_run),
    .bist_busy (bist_busy[3]),
    .bist_done (bist_done[3]),
    .bist_fail (bist_fail[3*MACROS +: MACROS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  // ===================================================================
  // Output
  // ===================================================================

  vtx_merge u_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .pk_valid       (pk_valid),
    .pk_peak        (pk_peak),
    .record_tag     (record_tag),
    .record_hits    (record_hits),
    .record_flags   (record_flags),
    .record_chip    (record_chip),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .primitive_done (primitive_done)
  );

  // ===================================================================
  // Test access port
  // ===================================================================

  // Fail bit 5p+m of the status is macro m of partition p, and the bits
  // of banks that a build with fewer lanes lacks read 0
  always_comb begin
    status_fail = '0;
    for (int part = 0; part < PARTS; part++)
      status_fail[part*5 +: MACROS] = mbist_fail[part*MACROS +: MACROS];
  end

  vtx_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_request (mbist_request),
    .mbist_done    (mbist_done),
    .mbist_running (mbist_running),
    .mbist_fail    (status_fail)
  );

endmodule
