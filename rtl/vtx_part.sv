// =====================================================================
// vtx_part.sv: partition of eight vertex lanes and four banks
// =====================================================================

module vtx_part
  import vtx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bc_valid,
  input  logic [31:0] bc_data,
  output logic        pk_valid,
  output logic [79:0] pk_peak,
  input  logic        bist_run,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [4:0]  bist_fail,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  typedef enum logic [1:0] {
    CLEAR,
    IDLE,
    SCAN,
    BIST
  } state_t;

  logic                  reset;

  // Hit pipeline
  logic                  hit_in;
  logic                  hit_access;
  logic                  hit_table;
  logic                  hit_lane;
  logic                  end_in;
  logic                  end_access;
  logic                  end_table;
  logic                  end_lane;
  logic                  end_bank;
  logic [10:0]           time_in;
  logic [10:0]           time_access;
  logic [11:0]           residual_base;
  logic [12:0]           offset;
  logic [63:0]           table_data;
  logic                  table_busy;
  logic                  lane_clk;
  logic [LANES-1:0]      in_range;
  logic [8:0]            bin [LANES];

  // Banks and scan
  state_t                state;
  logic                  sweep;
  logic                  sweep_read;
  logic [7:0]            sweep_address;
  logic                  sweep_done;
  logic [BANKS-1:0]      bank_busy;
  logic [BANKS-1:0]      scan_busy;
  logic [BANKS-1:0]      word_valid;
  logic [7:0]            word_address [BANKS];
  logic [31:0]           word [BANKS];
  logic [BANKS-1:0]      peak_valid;
  logic [PEAK_BITS-1:0]  peak [BANKS];
  logic [79:0]           peaks;

  // MBIST
  logic                  run;
  logic                  armed;
  logic                  idle;
  logic                  bist_start;
  logic                  bist_active;
  logic                  bist_finished;
  logic                  bist_complete;
  logic [MACROS-1:0]     bist_result;
  logic                  bist_en;
  logic                  table_bist_men;
  logic                  table_bist_wen;
  logic                  table_bist_ren;
  logic [8:0]            table_bist_addr;
  logic                  table_bist_value;
  logic                  table_zero;
  logic                  table_one;
  logic                  bank_bist_a_men;
  logic                  bank_bist_b_men;
  logic                  bank_bist_wen;
  logic                  bank_bist_ren;
  logic [7:0]            bank_bist_addr;
  logic                  bank_bist_value;
  logic [BANKS-1:0]      a_zero;
  logic [BANKS-1:0]      a_one;
  logic [BANKS-1:0]      b_zero;
  logic [BANKS-1:0]      b_one;

  // ---------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------

  // rst_n is synchronous at the top, so one register here keeps every
  // reset in the partition synchronous.
  always_ff @(posedge clk) begin
    reset <= !rst_n;
    run   <= bist_run;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_in        <= 1'b0;
      end_in        <= 1'b0;
      residual_base <= 12'd0;
    end else begin
      hit_in <= bc_valid && bc_data[31:30] == KIND_HIT;
      end_in <= bc_valid && bc_data[31:30] == KIND_END;
      if (bc_valid && bc_data[31:30] == KIND_REG && bc_data[29:24] == REG_RESIDUAL_BASE) begin
        residual_base <= bc_data[11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    time_in <= bc_data[19:9];
  end

  // ---------------------------------------------------------------------
  // Time table and lanes
  // ---------------------------------------------------------------------

  vtx_time_table u_time_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (reset),
    .word_valid (bc_valid),
    .word       (bc_data),
    .read_data  (table_data),
    .busy       (table_busy),
    .bist_en    (bist_en),
    .bist_men   (table_bist_men),
    .bist_wen   (table_bist_wen),
    .bist_ren   (table_bist_ren),
    .bist_addr  (table_bist_addr),
    .bist_value (table_bist_value),
    .read_zero  (table_zero),
    .read_one   (table_one)
  );

  // Table access, table read register, lane register, bank command
  always_ff @(posedge clk) begin
    if (reset) begin
      hit_access <= 1'b0;
      hit_table  <= 1'b0;
      hit_lane   <= 1'b0;
      end_access <= 1'b0;
      end_table  <= 1'b0;
      end_lane   <= 1'b0;
      end_bank   <= 1'b0;
    end else begin
      hit_access <= hit_in;
      hit_table  <= hit_access;
      hit_lane   <= hit_table;
      end_access <= end_in;
      end_table  <= end_access;
      end_lane   <= end_table;
      end_bank   <= end_lane;
    end
  end

  // A base write two cycles behind a hit reaches residual_base on the
  // edge that loads the hit's offset, so the hit keeps the old base.
  always_ff @(posedge clk) begin
    time_access <= time_in;
    offset      <= {2'b00, time_access} - {residual_base[11], residual_base};
  end

  vtx_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (hit_table),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vtx_lane u_lane (
      .clk         (lane_clk),
      .offset      (offset),
      .travel_time (table_data[8*lane +: 8]),
      .in_range    (in_range[lane]),
      .bin         (bin[lane])
    );
  end

  // ---------------------------------------------------------------------
  // Scan and clear passes
  // ---------------------------------------------------------------------

  // The window end starts the scan when the last hit before it, two
  // cycles earlier, has written its first vertex. Its second vertex is
  // written on the edge of the first scan read, to the other half.
  assign sweep_done = sweep && sweep_address == 8'd255;

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= CLEAR;
      sweep         <= 1'b0;
      sweep_read    <= 1'b0;
      sweep_address <= 8'd0;
    end else begin
      sweep_address <= sweep ? sweep_address + 8'd1 : 8'd0;
      case (state)
        CLEAR: begin
          if (sweep_done) begin
            state <= IDLE;
            sweep <= 1'b0;
          end else if (!bist_active) begin
            sweep <= 1'b1;
          end
        end
        IDLE: begin
          if (end_bank) begin
            state      <= SCAN;
            sweep      <= 1'b1;
            sweep_read <= 1'b1;
          end else if (bist_start) begin
            state <= BIST;
          end
        end
        SCAN: begin
          if (sweep_done) begin
            state      <= IDLE;
            sweep      <= 1'b0;
            sweep_read <= 1'b0;
          end
        end
        BIST: begin
          if (bist_finished) begin
            state <= CLEAR;
          end
        end
        default: begin
          state <= CLEAR;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // Banks and peak scan
  // ---------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    vtx_hist_bank u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .reset         (reset),
      .slot          (hit_lane),
      .first_valid   (in_range[2*bank]),
      .first_bin     (bin[2*bank]),
      .second_valid  (in_range[2*bank+1]),
      .second_bin    (bin[2*bank+1]),
      .sweep         (sweep),
      .sweep_read    (sweep_read),
      .sweep_address (sweep_address),
      .bist_active   (bist_active),
      .bist_en       (bist_en),
      .bist_a_men    (bank_bist_a_men),
      .bist_b_men    (bank_bist_b_men),
      .bist_wen      (bank_bist_wen),
      .bist_ren      (bank_bist_ren),
      .bist_addr     (bank_bist_addr),
      .bist_value    (bank_bist_value),
      .a_zero        (a_zero[bank]),
      .a_one         (a_one[bank]),
      .b_zero        (b_zero[bank]),
      .b_one         (b_one[bank]),
      .word_valid    (word_valid[bank]),
      .word_address  (word_address[bank]),
      .word          (word[bank]),
      .busy          (bank_busy[bank])
    );

    vtx_peak_scan u_scan (
      .clk          (clk),
      .scan_en      (scan_en),
      .reset        (reset),
      .word_valid   (word_valid[bank]),
      .word_index   (word_address[bank][6:0]),
      .word         (word[bank]),
      .peak_valid   (peak_valid[bank]),
      .peak         (peak[bank]),
      .busy         (scan_busy[bank])
    );
  end

  always_comb begin
    peaks = 80'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      peaks[PEAK_BITS*bank +: PEAK_BITS] = peak[bank];
    end
  end

  // ---------------------------------------------------------------------
  // MBIST
  // ---------------------------------------------------------------------

  // A request counts only after bist_run has been seen low, so a level
  // left high across a reset does not start a run.
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (!run) begin
      armed <= 1'b1;
    end else if (bist_start) begin
      armed <= 1'b0;
    end
  end

  assign idle = !hit_in && !table_busy && !hit_access && !hit_table && !hit_lane &&
                !end_in && !end_access && !end_table && !end_lane && !end_bank &&
                bank_busy == '0 && scan_busy == '0;

  assign bist_start = state == IDLE && run && armed && idle;

  vtx_mbist u_mbist (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (reset),
    .start       (bist_start),
    .run         (run),
    .active      (bist_active),
    .finished    (bist_finished),
    .complete    (bist_complete),
    .fail        (bist_result),
    .bist_en     (bist_en),
    .table_men   (table_bist_men),
    .table_wen   (table_bist_wen),
    .table_ren   (table_bist_ren),
    .table_addr  (table_bist_addr),
    .table_value (table_bist_value),
    .table_zero  (table_zero),
    .table_one   (table_one),
    .bank_a_men  (bank_bist_a_men),
    .bank_b_men  (bank_bist_b_men),
    .bank_wen    (bank_bist_wen),
    .bank_ren    (bank_bist_ren),
    .bank_addr   (bank_bist_addr),
    .bank_value  (bank_bist_value),
    .a_zero      (a_zero),
    .a_one       (a_one),
    .b_zero      (b_zero),
    .b_one       (b_one)
  );

  // ---------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      pk_valid  <= 1'b0;
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      bist_fail <= 5'd0;
    end else begin
      pk_valid  <= &peak_valid;
      bist_busy <= state == BIST || state == CLEAR || run && armed;
      if (!run) begin
        bist_done <= 1'b0;
        bist_fail <= 5'd0;
      end else if (bist_complete) begin
        bist_done <= 1'b1;
        bist_fail <= 5'(bist_result);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (&peak_valid) begin
      pk_peak <= peaks;
    end
  end

  // Chains are inserted and stitched by the flow
  assign scan_out = 2'b00;

endmodule
