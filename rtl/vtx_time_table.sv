// =====================================================================
// vtx_time_table.sv: travel-time reads for hits, table writes
// =====================================================================

module vtx_time_table
  import vtx_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,

  // Partition input word
  input  logic        word_valid,
  input  logic [31:0] word,

  // Travel times of the last hit, byte j for lane j
  output logic [63:0] read_data,
  output logic        busy,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_value,
  output logic        read_zero,
  output logic        read_one
);

  logic        hit;
  logic        table_write;
  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [7:0]  lane_mask;
  logic [7:0]  value;
  logic [63:0] byte_mask;
  logic [63:0] dout;

  // ---------------------------------------------------------------------
  // Command register at the partition edge
  // ---------------------------------------------------------------------

  assign hit         = word[31:30] == KIND_HIT;
  assign table_write = word[31:30] == KIND_TABLE && int'(word[27:25]) < LANES;

  // Enables
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      write  <= 1'b0;
    end else begin
      enable <= word_valid && (hit || table_write);
      write  <= table_write;
    end
  end

  // Address and data
  always_ff @(posedge clk) begin
    read      <= hit;
    address   <= hit ? word[8:0] : word[24:16];
    lane_mask <= 8'd1 << word[27:25];
    value     <= word[7:0];
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      byte_mask[8*lane +: 8] = {8{lane_mask[lane]}};
    end
  end

  assign busy = enable;

  // ---------------------------------------------------------------------
  // Macro and read register
  // ---------------------------------------------------------------------

  vtx_sram_tt u_sram (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (enable),
    .wen       (write),
    .ren       (read),
    .addr      (address),
    .din       ({8{value}}),
    .bm        (byte_mask),
    .dout      (dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_value}}),
    .bist_bm   ({64{1'b1}})
  );

  // The clock to output leaves about 1 ns, so nothing may sit between
  // the macro pins and this register.
  always_ff @(posedge clk) begin
    read_data <= dout;
  end

  // Solid-background checks
  assign read_zero = read_data == 64'd0;
  assign read_one  = &read_data;

endmodule
