// =====================================================================
// vtx_decoder.sv: input register, windows, ready and MBIST entry
// =====================================================================

module vtx_decoder
  import vtx_pkg::*;
#(
  parameter int FIFO_DEPTH = 48,
  parameter int COUNT_BITS = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,

  // Event builder stream
  input  logic [31:0]             in_data,
  input  logic                    in_valid,
  output logic                    in_ready,

  // Decoded word
  output logic                    word_valid,
  output logic [31:0]             word_data,
  output logic                    fifo_write,
  input  logic [COUNT_BITS-1:0]   fifo_count,
  input  logic                    spine_busy,
  input  logic [3:0]              chip_index,

  // Window record
  output logic [9:0]              record_tag,
  output logic [10:0]             record_hits,
  output logic [9:0]              record_flags,
  output logic [3:0]              record_chip,
  input  logic                    primitive_done,

  // MBIST
  input  logic                    mbist_request,
  output logic                    mbist_done,
  output logic                    mbist_running,
  output logic [PARTS*MACROS-1:0] mbist_fail,
  output logic                    bist_run,
  input  logic [PARTS-1:0]        bist_busy,
  input  logic [PARTS-1:0]        bist_done,
  input  logic [PARTS*MACROS-1:0] bist_fail
);

  // Control states
  localparam logic [2:0] SETTLE  = 3'd0;
  localparam logic [2:0] CLEAR   = 3'd1;
  localparam logic [2:0] IDLE    = 3'd2;
  localparam logic [2:0] PENDING = 3'd3;
  localparam logic [2:0] ENTRY   = 3'd4;
  localparam logic [2:0] RUN     = 3'd5;
  localparam logic [2:0] EXIT    = 3'd6;

  localparam logic [COUNT_BITS-1:0] WINDOW_LIMIT = COUNT_BITS'(FIFO_DEPTH - 2);
  localparam logic [COUNT_BITS-1:0] ONE          = COUNT_BITS'(1);

  logic                  accept;
  logic                  hit_accept;
  logic                  end_accept;
  logic                  window_open;
  logic                  window_active;
  logic                  word_in_window;

  logic [1:0]            word_kind;
  logic [9:0]            word_tag;
  logic                  word_is_hit;
  logic                  tag_match;
  logic                  hit_taken;
  logic                  hit_dropped;
  logic                  end_decoded;
  logic [9:0]            window_tag;
  logic [10:0]           hits_taken;
  logic [8:0]            hits_dropped;

  logic                  closing;
  logic [COUNT_BITS-1:0] backlog;
  logic                  room;
  logic                  take_words;
  logic                  ready_next;

  logic                  request_sync;
  logic                  armed;
  logic                  start;
  logic                  drained;
  logic                  capture;
  logic                  running_next;
  // state_next also sets bist_run, mbist_running and in_ready, so a
  // recoded state machine kept the binary register beside its one-hot copy
  // as three unnamed flops. The state is therefore kept in its own code.
  (* fsm_encoding = "none" *)
  logic [2:0]            state;
  logic [2:0]            state_next;

  // ===================================================================
  // Port
  // ===================================================================

  assign accept     = in_valid & in_ready;
  assign hit_accept = accept & (in_data[31:30] == KIND_HIT);
  assign end_accept = accept & (in_data[31:30] == KIND_END);

  // Window state as seen at the port, one word ahead of the decode
  always_ff @(posedge clk) begin
    if (!rst_n)
      window_open <= 1'b0;
    else if (end_accept)
      window_open <= 1'b0;
    else if (hit_accept)
      window_open <= 1'b1;
  end

  // Input register
  always_ff @(posedge clk) begin
    word_data      <= in_data;
    word_in_window <= window_open;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= accept;
  end

  // ===================================================================
  // Decode
  // ===================================================================

  assign word_kind   = word_data[31:30];
  assign word_tag    = word_data[29:20];
  assign word_is_hit = word_valid & (word_kind == KIND_HIT);
  assign tag_match   = (word_tag == window_tag);
  assign hit_taken   = word_is_hit & (!word_in_window | tag_match);
  assign hit_dropped = word_is_hit & word_in_window & !tag_match;
  assign end_decoded = word_valid & (word_kind == KIND_END);
  assign fifo_write  = word_valid & !hit_dropped;

  always_ff @(posedge clk) begin
    if (hit_taken & !word_in_window)
      window_tag <= word_tag;
  end

  // Window counts
  always_ff @(posedge clk) begin
    if (!rst_n || end_decoded) begin
      hits_taken   <= '0;
      hits_dropped <= '0;
    end else begin
      if (hit_taken && hits_taken != '1)
        hits_taken <= hits_taken + 11'd1;
      if (hit_dropped && hits_dropped != '1)
        hits_dropped <= hits_dropped + 9'd1;
    end
  end

  // Window record, held until the next window end
  always_ff @(posedge clk) begin
    if (end_decoded) begin
      record_tag   <= word_tag;
      record_hits  <= hits_taken;
      record_flags <= {word_in_window & !tag_match, hits_dropped};
      record_chip  <= chip_index;
    end
  end

  // ===================================================================
  // Ready
  // ===================================================================

  // Window end accepted, primitive not yet sent
  always_ff @(posedge clk) begin
    if (!rst_n)
      closing <= 1'b0;
    else if (end_accept)
      closing <= 1'b1;
    else if (primitive_done)
      closing <= 1'b0;
  end

  // Inside a window the FIFO may fill. Outside one, at most one word is
  // kept ahead of a possible first hit, so that a window never starts
  // behind a queue of table words and still meets its latency.
  assign window_active = window_open | hit_accept;
  assign backlog       = fifo_count + {{(COUNT_BITS-1){1'b0}}, word_valid};

  always_comb begin
    if (window_active)
      room = (backlog <= WINDOW_LIMIT);
    else
      room = (backlog == '0) | ((backlog == ONE) & !accept);
  end

  assign take_words = (state_next == IDLE) | ((state_next == PENDING) & window_active);
  assign ready_next = take_words & room & !end_accept & (!closing | primitive_done);

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= ready_next;
  end

  // ===================================================================
  // MBIST control
  // ===================================================================

  // The synchronizer needs no reset because armed ignores its value
  // until it has been seen low.
  vtx_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (mbist_request),
    .sync_out (request_sync)
  );

  // A start needs the request seen low since reset or the last start
  always_ff @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b0;
    else if (!request_sync)
      armed <= 1'b1;
    else if (state_next == PENDING)
      armed <= 1'b0;
  end

  assign drained = !window_open & !closing & !word_valid & (fifo_count == '0) & !spine_busy & !in_ready;
  assign capture = (state == RUN) & request_sync & (&bist_done);

  // A start seen during a bank clear waits for its end and then goes
  // straight to PENDING, so in_ready stays low and running reads 1 from
  // the moment the request is seen
  assign start = armed & request_sync;

  assign running_next = (state_next == PENDING)
                      | (state_next == ENTRY)
                      | (state_next == RUN)
                      | (state_next == EXIT)
                      | (((state_next == SETTLE) | (state_next == CLEAR)) & start);

  // Partition resets and bist_run arrive through registers, so busy is
  // first awaited high and only then low. bist_run is held until every
  // partition has taken it, which gives each one a complete entry and
  // exit even when the request falls at once.
  always_comb begin
    state_next = state;
    case (state)
      SETTLE:
        if (&bist_busy)
          state_next = CLEAR;
      CLEAR:
        if (!(|bist_busy))
          state_next = start ? PENDING : IDLE;
      IDLE:
        if (start)
          state_next = PENDING;
      PENDING:
        if (!request_sync)
          state_next = IDLE;
        else if (drained)
          state_next = ENTRY;
      ENTRY:
        if (&bist_busy)
          state_next = request_sync ? RUN : EXIT;
      RUN:
        if (!request_sync || (&bist_done))
          state_next = EXIT;
      EXIT:
        if (!(|bist_busy))
          state_next = start ? PENDING : IDLE;
      default:
        state_next = SETTLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= SETTLE;
      bist_run      <= 1'b0;
      mbist_running <= 1'b0;
      mbist_done    <= 1'b0;
    end else begin
      state         <= state_next;
      bist_run      <= (state_next == ENTRY) | (state_next == RUN);
      mbist_running <= running_next;
      mbist_done    <= request_sync & (mbist_done | capture);
    end
  end

  // Fail bits cross to tck qualified by done, so they change only here
  always_ff @(posedge clk) begin
    if (capture)
      mbist_fail <= bist_fail;
  end

  // ===================================================================
  // Invariants
  // ===================================================================

  no_word_after_end: assert property (@(posedge clk) disable iff (!rst_n) !(closing && in_ready));
  no_word_in_bist:   assert property (@(posedge clk) disable iff (!rst_n) !(bist_run && in_ready));

endmodule
