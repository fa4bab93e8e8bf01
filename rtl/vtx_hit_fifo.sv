// =====================================================================
// vtx_hit_fifo.sv: word queue in gated flip-flops
// =====================================================================

module vtx_hit_fifo #(
  parameter int DEPTH      = 48,
  parameter int COUNT_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  write,
  input  logic [31:0]           write_data,

  output logic                  read_valid,
  output logic [31:0]           read_data,
  output logic [COUNT_BITS-1:0] count
);

  localparam logic [COUNT_BITS-1:0] LAST = COUNT_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] STEP = COUNT_BITS'(1);

  logic [COUNT_BITS-1:0]  write_pointer;
  logic [COUNT_BITS-1:0]  read_pointer;
  logic                   read_gap;
  logic [DEPTH-1:0]       entry_clk;
  logic [DEPTH-1:0][31:0] entries;

  // ===================================================================
  // Storage
  // ===================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [31:0] entry;

    vtx_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_pointer == COUNT_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry <= write_data;
    end

    assign entries[i] = entry;
  end

  // ===================================================================
  // Pointers
  // ===================================================================

  // Every word leaves with a free cycle after it, for the two-cycle slot
  assign read_valid = (count != '0) & !read_gap;
  assign read_data  = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      read_gap      <= 1'b0;
    end else begin
      if (write)
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + STEP;
      if (read_valid)
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + STEP;
      if (write && !read_valid)
        count <= count + STEP;
      else if (read_valid && !write)
        count <= count - STEP;
      read_gap <= read_valid;
    end
  end

endmodule
