// =====================================================================
// sram_1p_512x64_model.sv: time-table SRAM model with fault hooks
// =====================================================================

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  logic [63:0] memory [0:511];
  logic [63:0] read_data;
  int          partition;

  // Port select
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  initial begin
    partition = vtx_tb_pkg::partition_of($sformatf("%m"));
    vtx_tb_pkg::sram_models++;
  end

  // Read and write, with the write's coupling faults
  logic last_read = 1'b0;

  always @(posedge clock) begin
    if (enable && write) begin
      logic [63:0] written;
      written = (memory[address] & ~mask) | (data & mask);
      memory[address] <= written;
      foreach (vtx_tb_pkg::table_faults[index]) begin
        int   victim;
        int   bit_index;
        logic value;
        if (vtx_tb_pkg::coupled(vtx_tb_pkg::table_faults[index], partition, 0, int'(address), 1'b0, 512,
                                memory[address], written, victim, bit_index, value)) begin
          memory[victim][bit_index] <= value;
        end
      end
      if (read) begin
        read_data <= vtx_tb_pkg::faulty(1'b0, partition, 0, int'(address), 1'b0, 1'b0, written);
      end
    end else if (enable && read) begin
      read_data <= vtx_tb_pkg::faulty(1'b0, partition, 0, int'(address), 1'b0, last_read, memory[address]);
    end
    last_read = enable && read && !write;
  end

  assign A_DOUT = read_data;

  // A_DLY tied high, and no access on the edges either side of a BIST_EN change
  realtime last_edge    = -1.0;
  logic    last_bist_en = 1'b0;
  logic    last_active  = 1'b0;

  always @(posedge A_CLK or posedge A_BIST_CLK) begin
    if ($realtime != last_edge) begin
      if (vtx_tb_pkg::sram_checks && A_DLY !== 1'b1) begin
        $error("%m: A_DLY is not tied high");
      end
      if (vtx_tb_pkg::sram_checks && A_BIST_EN != last_bist_en && (last_active || A_MEN || A_BIST_MEN)) begin
        $error("%m: memory enabled on an edge next to a BIST_EN change");
      end
      last_edge    = $realtime;
      last_bist_en = A_BIST_EN;
      last_active  = A_MEN || A_BIST_MEN;
    end
  end

endmodule
