// =====================================================================
// sram_2p_256x32_model.sv: histogram-bank SRAM model with checks
// =====================================================================

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  logic [31:0] memory [0:255];
  logic [31:0] read_a;
  logic [31:0] read_b;
  int          partition;
  int          bank;

  // Port select
  wire        clock_a   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable_a  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write_a   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read_en_a = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data_a    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] mask_a    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        clock_b   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        enable_b  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        write_b   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        read_en_b = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [7:0]  address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] data_b    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] mask_b    = B_BIST_EN ? B_BIST_BM   : B_BM;

  initial begin
    partition = vtx_tb_pkg::partition_of($sformatf("%m"));
    bank      = vtx_tb_pkg::bank_of($sformatf("%m"));
    vtx_tb_pkg::sram_models++;
  end

  function automatic logic [31:0] faulty(input logic [7:0] where, input bit port_b, input bit after_read,
                                         input logic [31:0] data);
    return 32'(vtx_tb_pkg::faulty(1'b1, partition, bank, int'(where), port_b, after_read, {32'h0, data}));
  endfunction

  // Coupling faults of one write, applied with it
  task automatic write_word(input logic [7:0] where, input bit port_b, input logic [31:0] written);
    memory[where] <= written;
    foreach (vtx_tb_pkg::bank_faults[index]) begin
      int   victim;
      int   bit_index;
      logic value;
      if (vtx_tb_pkg::coupled(vtx_tb_pkg::bank_faults[index], partition, bank, int'(where), port_b, 256,
                              {32'h0, memory[where]}, {32'h0, written}, victim, bit_index, value)) begin
        memory[victim][bit_index] <= value;
      end
    end
  endtask

  // Accesses of each port on its latest edge
  realtime edge_a    = -1.0;
  realtime edge_b    = -1.0;
  logic    access_a  = 1'b0;
  logic    access_b  = 1'b0;
  logic    writing_a = 1'b0;
  logic    writing_b = 1'b0;
  logic [7:0] where_a = '0;
  logic [7:0] where_b = '0;

  // Port-A read on the edge before the latest one
  realtime    prior_edge_a    = -1.0;
  logic       prior_reading_a = 1'b0;
  logic [7:0] prior_where_a   = '0;

  // Update order: words read since their last write, last update of each half
  bit         read_since_write [0:255];
  bit         last_update_valid [0:1];
  logic [7:0] last_update_where [0:1];

  initial begin
    foreach (read_since_write[index]) read_since_write[index] = 1'b0;
    last_update_valid = '{1'b0, 1'b0};
  end

  // The macro defines no result when both ports meet on one word on one edge
  function automatic void check_collision();
    if (vtx_tb_pkg::sram_checks && edge_a == edge_b && access_a && access_b
        && (writing_a || writing_b) && where_a == where_b) begin
      $error("%m: ports A and B access word %0d on one edge with a write", where_a);
    end
  endfunction

  // The bank never reads a word whose update is still on its way in: a
  // port-A read followed on the next edge by a port-B write of that word
  // would return the word before the update. Only the scan's clear may
  // follow its own read so, and it writes zero.
  function automatic void check_stale_read(input realtime prior_b, input logic [31:0] written);
    realtime    read_edge;
    logic       reading;
    logic [7:0] read_where;
    if (edge_a == $realtime) begin
      read_edge  = prior_edge_a;
      reading    = prior_reading_a;
      read_where = prior_where_a;
    end else begin
      read_edge  = edge_a;
      reading    = access_a && !writing_a;
      read_where = where_a;
    end
    if (vtx_tb_pkg::sram_checks && read_edge == prior_b && reading && read_where == address_b
        && written != 32'h0) begin
      $error("%m: port A read word %0d on the edge before port B wrote it", read_where);
    end
  endfunction

  // A histogram update writes a word that port A read after its last
  // write, or, through the bypass, the word of the last update of the
  // same vertex, which address bit 7 selects (Penkridge-VTX
  // specification, sections 3.2 and 3.3). Clears write zero and end
  // every bypass, and so do March writes.
  function automatic void check_update(input logic [7:0] where, input logic [31:0] written);
    bit half;
    half = where[7];
    if (B_BIST_EN || written == 32'h0) begin
      last_update_valid = '{1'b0, 1'b0};
    end else begin
      if (vtx_tb_pkg::sram_checks && !read_since_write[where]
          && !(last_update_valid[half] && last_update_where[half] == where)) begin
        $error("%m: port B updated word %0d without reading it or repeating the last update", where);
      end
      last_update_valid[half] = 1'b1;
      last_update_where[half] = where;
    end
    read_since_write[where] = 1'b0;
  endfunction

  always @(posedge clock_a) begin
    prior_edge_a    = edge_a;
    prior_reading_a = access_a && !writing_a;
    prior_where_a   = where_a;
    edge_a          = $realtime;
    access_a        = enable_a && (write_a || read_en_a);
    writing_a       = enable_a && write_a;
    where_a         = address_a;
    check_collision();
    if (enable_a && write_a) begin
      logic [31:0] written;
      written = (memory[address_a] & ~mask_a) | (data_a & mask_a);
      write_word(address_a, 1'b0, written);
      read_since_write[address_a] = 1'b0;
      if (read_en_a) begin
        read_a <= faulty(address_a, 1'b0, 1'b0, written);
      end
    end else if (enable_a && read_en_a) begin
      read_a <= faulty(address_a, 1'b0, prior_reading_a, memory[address_a]);
      if (!A_BIST_EN) read_since_write[address_a] = 1'b1;
    end
  end

  always @(posedge clock_b) begin
    realtime prior_b;
    logic    prior_reading_b;
    prior_b         = edge_b;
    prior_reading_b = access_b && !writing_b;
    edge_b          = $realtime;
    access_b        = enable_b && (write_b || read_en_b);
    writing_b       = enable_b && write_b;
    where_b         = address_b;
    check_collision();
    if (enable_b && write_b) begin
      logic [31:0] written;
      written = (memory[address_b] & ~mask_b) | (data_b & mask_b);
      check_stale_read(prior_b, written);
      check_update(address_b, written);
      write_word(address_b, 1'b1, written);
      if (read_en_b) begin
        read_b <= faulty(address_b, 1'b1, 1'b0, written);
      end
    end else if (enable_b && read_en_b) begin
      read_b <= faulty(address_b, 1'b1, prior_reading_b, memory[address_b]);
    end
  end

  assign A_DOUT = read_a;
  assign B_DOUT = read_b;

  // DLY tied high, and no access on the edges either side of a BIST_EN change
  realtime last_edge_a    = -1.0;
  realtime last_edge_b    = -1.0;
  logic    last_bist_en_a = 1'b0;
  logic    last_bist_en_b = 1'b0;
  logic    last_active_a  = 1'b0;
  logic    last_active_b  = 1'b0;

  always @(posedge A_CLK or posedge A_BIST_CLK) begin
    if ($realtime != last_edge_a) begin
      if (vtx_tb_pkg::sram_checks && A_DLY !== 1'b1) begin
        $error("%m: A_DLY is not tied high");
      end
      if (vtx_tb_pkg::sram_checks && A_BIST_EN != last_bist_en_a && (last_active_a || A_MEN || A_BIST_MEN)) begin
        $error("%m: port A enabled on an edge next to a BIST_EN change");
      end
      last_edge_a    = $realtime;
      last_bist_en_a = A_BIST_EN;
      last_active_a  = A_MEN || A_BIST_MEN;
    end
  end

  always @(posedge B_CLK or posedge B_BIST_CLK) begin
    if ($realtime != last_edge_b) begin
      if (vtx_tb_pkg::sram_checks && B_DLY !== 1'b1) begin
        $error("%m: B_DLY is not tied high");
      end
      if (vtx_tb_pkg::sram_checks && B_BIST_EN != last_bist_en_b && (last_active_b || B_MEN || B_BIST_MEN)) begin
        $error("%m: port B enabled on an edge next to a BIST_EN change");
      end
      last_edge_b    = $realtime;
      last_bist_en_b = B_BIST_EN;
      last_active_b  = B_MEN || B_BIST_MEN;
    end
  end

endmodule
