// =====================================================================
// vtx_hist_bank.sv: histogram bank of two vertices, read-modify-write
// =====================================================================

module vtx_hist_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,

  // Lane results, held for the whole slot
  input  logic        slot,
  input  logic        first_valid,
  input  logic [8:0]  first_bin,
  input  logic        second_valid,
  input  logic [8:0]  second_bin,

  // Scan and clear pass over all words
  input  logic        sweep,
  input  logic        sweep_read,
  input  logic [7:0]  sweep_address,

  // BIST port, shared by all banks
  input  logic        bist_active,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_b_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_value,
  output logic        a_zero,
  output logic        a_one,
  output logic        b_zero,
  output logic        b_one,

  // Scanned words
  output logic        word_valid,
  output logic [7:0]  word_address,
  output logic [31:0] word,

  output logic        busy
);

  logic        gated_clk;
  logic        enable;

  // Read command
  logic        second_pending;
  logic        next_vertex;
  logic        next_valid;
  logic [8:0]  next_bin;
  logic        next_update;
  logic        bypass;
  logic        a_men;
  logic [7:0]  a_addr;
  logic        cmd_update;
  logic        cmd_bypass;
  logic        cmd_sweep;
  logic [1:0]  cmd_byte;

  // Macro access
  logic        read_update;
  logic        read_bypass;
  logic        read_scan;
  logic [1:0]  read_byte;
  logic [7:0]  read_address;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  // Modify
  logic [31:0] a_data;
  logic [31:0] b_data;
  logic        modify_update;
  logic        modify_bypass;
  logic        modify_scan;
  logic [1:0]  modify_byte;
  logic [7:0]  modify_address;
  logic [31:0] source;
  logic [7:0]  count;
  logic [7:0]  incremented;
  logic [31:0] updated;

  // Write command
  logic        b_men;
  logic [7:0]  b_addr;
  logic [31:0] b_din;

  // Last update of each vertex
  logic [1:0]       last_valid;
  logic [1:0][6:0]  last_address;
  logic [1:0][31:0] last_word;

  // ---------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------

  // A read enable or a sweep command always comes with sweep or with the
  // write enable of the word before, so neither needs its own term.
  assign busy = second_pending || cmd_update || read_update || modify_update ||
                modify_scan || b_men;

  assign enable = reset || slot || sweep || bist_active || busy;

  vtx_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------
  // Read command, first vertex then second vertex
  // ---------------------------------------------------------------------

  assign next_vertex = second_pending;
  assign next_valid  = second_pending ? second_valid : first_valid;
  assign next_bin    = second_pending ? second_bin : first_bin;
  assign next_update = (slot || second_pending) && next_valid;

  // A read of the word that this vertex last updated is not issued,
  // because that write may still be on its way into the macro. The
  // last written word of the vertex stands in for it.
  assign bypass = last_valid[next_vertex] && last_address[next_vertex] == next_bin[8:2];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      second_pending <= 1'b0;
      a_men          <= 1'b0;
      cmd_update     <= 1'b0;
      cmd_sweep      <= 1'b0;
      last_valid     <= 2'b00;
    end else begin
      second_pending <= slot;
      a_men          <= sweep ? sweep_read : next_update && !bypass;
      cmd_update     <= next_update;
      cmd_sweep      <= sweep;
      if (sweep) begin
        last_valid <= 2'b00;
      end else if (next_update) begin
        last_valid[next_vertex] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    a_addr     <= sweep ? sweep_address : {next_vertex, next_bin[8:2]};
    cmd_bypass <= bypass;
    cmd_byte   <= next_bin[1:0];
    if (next_update) begin
      last_address[next_vertex] <= next_bin[8:2];
    end
  end

  // ---------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------

  // Port A reads, port B writes
  vtx_sram_bank u_sram (
    .clk         (clk),
    .scan_en     (scan_en),
    .a_men       (a_men),
    .a_wen       (1'b0),
    .a_ren       (a_men),
    .a_addr      (a_addr),
    .a_din       (32'd0),
    .a_bm        (32'd0),
    .a_dout      (a_dout),
    .b_men       (b_men),
    .b_wen       (b_men),
    .b_ren       (1'b0),
    .b_addr      (b_addr),
    .b_din       (b_din),
    .b_bm        ({32{1'b1}}),
    .b_dout      (b_dout),
    .a_bist_en   (bist_en),
    .a_bist_men  (bist_a_men),
    .a_bist_wen  (bist_wen),
    .a_bist_ren  (bist_ren),
    .a_bist_addr (bist_addr),
    .a_bist_din  ({32{bist_value}}),
    .a_bist_bm   ({32{1'b1}}),
    .b_bist_en   (bist_en),
    .b_bist_men  (bist_b_men),
    .b_bist_wen  (bist_wen),
    .b_bist_ren  (bist_ren),
    .b_bist_addr (bist_addr),
    .b_bist_din  ({32{bist_value}}),
    .b_bist_bm   ({32{1'b1}})
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_update <= 1'b0;
      read_scan   <= 1'b0;
    end else begin
      read_update <= cmd_update;
      read_scan   <= cmd_sweep && a_men;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_bypass  <= cmd_bypass;
    read_byte    <= cmd_byte;
    read_address <= a_addr;
  end

  // ---------------------------------------------------------------------
  // Read registers at the macro pins
  // ---------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    a_data <= a_dout;
    b_data <= b_dout;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      modify_update <= 1'b0;
      modify_scan   <= 1'b0;
    end else begin
      modify_update <= read_update;
      modify_scan   <= read_scan;
    end
  end

  always_ff @(posedge gated_clk) begin
    modify_bypass  <= read_bypass;
    modify_byte    <= read_byte;
    modify_address <= read_address;
  end

  // Solid-background checks
  assign a_zero = a_data == 32'd0;
  assign a_one  = &a_data;
  assign b_zero = b_data == 32'd0;
  assign b_one  = &b_data;

  // ---------------------------------------------------------------------
  // Modify, one cycle from read register to write register
  // ---------------------------------------------------------------------

  assign source      = modify_bypass ? last_word[modify_address[7]] : a_data;
  assign count       = source[8*modify_byte +: 8];
  assign incremented = count == 8'hff ? count : count + 8'd1;

  // Each byte is picked by a compare, not written through a part-select
  // at a variable offset: Yosys writes that back as a select with a
  // negative base, which Verilator evaluates wrongly.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      updated[8*b +: 8] = modify_byte == 2'(b) ? incremented : source[8*b +: 8];
    end
  end

  // ---------------------------------------------------------------------
  // Write command, update or clear
  // ---------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      b_men <= 1'b0;
    end else begin
      b_men <= modify_update || cmd_sweep;
    end
  end

  // A sweep clears the word one cycle after it was read
  always_ff @(posedge gated_clk) begin
    b_addr <= modify_update ? modify_address : a_addr;
    b_din  <= modify_update ? updated : 32'd0;
    if (modify_update) begin
      last_word[modify_address[7]] <= updated;
    end
  end

  // ---------------------------------------------------------------------
  // Scanned words
  // ---------------------------------------------------------------------

  assign word_valid   = modify_scan;
  assign word_address = modify_address;
  assign word         = a_data;

endmodule
