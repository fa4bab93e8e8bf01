// =====================================================================
// vtx_tb.sv: self-checking top-level testbench of vtx_top
// =====================================================================

module vtx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // -------------------------------------------------------------------
  // Operations of the stimulus files (codes as in model/gen_cases.py)
  // -------------------------------------------------------------------
  localparam logic [7:0] OP_WORD       = 8'h01;
  localparam logic [7:0] OP_IDLE       = 8'h02;
  localparam logic [7:0] OP_RESET      = 8'h03;
  localparam logic [7:0] OP_MODE       = 8'h04;
  localparam logic [7:0] OP_SIGNAL     = 8'h05;
  localparam logic [7:0] OP_WAIT       = 8'h06;
  localparam logic [7:0] OP_DRAIN      = 8'h07;
  localparam logic [7:0] OP_LIMIT      = 8'h08;
  localparam logic [7:0] OP_MARK       = 8'h09;
  localparam logic [7:0] OP_LOW_SPAN   = 8'h0A;
  localparam logic [7:0] OP_FAULT      = 8'h0B;
  localparam logic [7:0] OP_READY_EDGE = 8'h0C;
  localparam logic [7:0] OP_HOLD_WORD  = 8'h0D;
  localparam logic [7:0] OP_END        = 8'h0F;

  localparam logic [7:0] OP_TRST       = 8'h41;
  localparam logic [7:0] OP_TLR        = 8'h42;
  localparam logic [7:0] OP_IR         = 8'h43;
  localparam logic [7:0] OP_DR         = 8'h44;
  localparam logic [7:0] OP_POLL       = 8'h45;
  localparam logic [7:0] OP_TIDLE      = 8'h46;
  localparam logic [7:0] OP_TSIGNAL    = 8'h47;
  localparam logic [7:0] OP_TWAIT      = 8'h48;
  localparam logic [7:0] OP_DR_PREP    = 8'h49;
  localparam logic [7:0] OP_DR_UPDATE  = 8'h4A;
  localparam logic [7:0] OP_IR_PAUSE   = 8'h4B;
  localparam logic [7:0] OP_DR_PAUSE   = 8'h4C;
  localparam logic [7:0] OP_TAP_WALK   = 8'h4D;
  localparam logic [7:0] OP_TAP_MOVES  = 8'h4E;
  localparam logic [7:0] OP_TEND       = 8'h4F;
  localparam logic [7:0] OP_DR_LENGTH  = 8'h50;

  localparam int STIM_DEPTH    = 32768;
  localparam int EXPECT_DEPTH  = 4096;
  localparam int STATUS_BITS   = 22;
  localparam int READY_CYCLES  = 300;
  localparam int LATENCY_SLACK = 280;
  localparam int ERROR_LIMIT   = 25;

  // TAP controller states
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  // -------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic [31:0] in_data   = '0;
  logic        in_valid  = 1'b0;
  wire         in_ready;
  wire  [31:0] out_data;
  wire         out_valid;
  logic        tck       = 1'b0;
  logic        trst_n    = 1'b1;
  logic        tms       = 1'b1;
  logic        tdi       = 1'b0;
  wire         tdo;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in   = '0;
  wire  [7:0]  scan_out;

  vtx_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // -------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------
  real clk_period = 8.333;
  real tck_period = 100.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // tck starts off the clk grid, and its period is no multiple of clk's.
  // tck_held keeps it low after a falling edge, as a tester may stop it.
  bit tck_held = 1'b0;

  initial begin
    #37.3;
    forever #(tck_period / 2.0) tck = tck_held ? 1'b0 : ~tck;
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // -------------------------------------------------------------------
  // Run set-up
  // -------------------------------------------------------------------
  logic [127:0] stim     [0:STIM_DEPTH-1];
  logic [31:0]  expected [0:EXPECT_DEPTH-1];
  string        test_name;
  string        case_name;
  int           seed;
  int           exp_count;
  longint       watchdog_cycles;

  int           errors    = 0;
  bit           armed     = 1'b0;
  bit           tap_armed = 1'b0;
  bit           posted [0:255];

  // Marked falling edges of tck: clk cycle and in_ready there
  longint       mark_cycle [0:255];
  bit           mark_ready [0:255];

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $error("stopping after %0d failures", errors);
      $finish;
    end
  endfunction

  // -------------------------------------------------------------------
  // Stream state of the driver and the monitor
  // -------------------------------------------------------------------
  typedef struct {
    longint first;
    int     words;
    bit     measured;
  } window_record_t;

  event           tick;
  int             stall_pct        = 0;
  int             decoy_pct        = 0;
  bit             measure          = 1'b0;
  bit             window_open      = 1'b0;
  window_record_t open_record;
  window_record_t closed [$];
  longint         hit_first;
  longint         hit_last;
  int             hit_words;
  bit             end_pending      = 1'b0;
  int             exp_index        = 0;
  int             out_phase        = 0;
  int             release_check    = 0;
  bit             ready_wait       = 1'b0;
  bit             ready_exempt     = 1'b0;
  int             ready_count      = 0;
  int             measured_windows = 0;
  real            worst_interval   = 0.0;
  int             least_margin     = 1 << 30;
  bit             ready_before     = 1'b0;
  longint         ready_fell       = 0;
  longint         release_cycle    = 0;
  int             clear_cycles     = 0;

  // Accepted word, at the edge of cycle "when"
  function automatic void note_accept(input logic [31:0] word, input longint when);
    if (end_pending) begin
      fail($sformatf("word %08h accepted before the last primitive left", word));
    end
    case (word[31:30])
      2'b00: begin
        if (!window_open) begin
          window_open          = 1'b1;
          open_record.first    = when;
          open_record.words    = 0;
          open_record.measured = measure;
          hit_first            = when;
          hit_words            = 0;
        end
        open_record.words++;
        hit_words++;
        hit_last = when;
      end
      2'b01: begin
        window_record_t record;
        if (window_open) begin
          record = open_record;
          if (record.measured && hit_words > 1) begin
            real interval;
            interval = real'(hit_last - hit_first) / real'(hit_words - 1);
            if (interval > worst_interval) worst_interval = interval;
            if (interval > 2.0) begin
              fail($sformatf("hit interval %.3f cycles over 2.0", interval));
            end
          end
        end else begin
          record.first    = when;
          record.words    = 0;
          record.measured = measure;
        end
        closed.push_back(record);
        window_open = 1'b0;
        end_pending = 1'b1;
      end
      default: begin
        if (window_open) open_record.words++;
      end
    endcase
  endfunction

  // Outputs, once per cycle before the driver moves
  function automatic void monitor();
    longint now;
    now = cycle + 1;
    if (!rst_n) begin
      if (in_ready) fail("in_ready high while rst_n is low");
      if (out_valid) fail("out_valid high while rst_n is low");
    end
    if (!out_valid && out_data != 32'h0) begin
      fail($sformatf("out_data %08h while out_valid is low", out_data));
    end

    // Primitive words
    case (out_phase)
      0: begin
        if (out_valid) begin
          if (out_data[31:30] != 2'b10) fail($sformatf("first primitive word %08h is not word 0", out_data));
          compare_word();
          out_phase = 1;
        end
      end
      1: begin
        if (!out_valid) begin
          fail("word 1 of a primitive missing");
          out_phase = 0;
        end else begin
          if (out_data[31:30] != 2'b11) fail($sformatf("second primitive word %08h is not word 1", out_data));
          compare_word();
          finish_window(now);
          out_phase = 2;
        end
      end
      default: begin
        if (out_valid) begin
          fail("out_valid high in the cycle after word 1");
          compare_word();
          out_phase = 1;
        end else begin
          out_phase = 0;
        end
      end
    endcase

    // Ready rules
    if (end_pending && in_ready) fail("in_ready high before the primitive of a window end left");
    if (release_check > 0) begin
      if (in_ready) fail("in_ready high in the first cycles after rst_n");
      release_check--;
    end
    if (ready_wait && rst_n) begin
      if (in_ready) begin
        ready_wait = 1'b0;
        if (!ready_exempt) clear_cycles = int'(cycle - release_cycle);
      end else begin
        ready_count++;
        if (ready_count > READY_CYCLES && !ready_exempt) begin
          fail($sformatf("in_ready still low %0d cycles after rst_n rose", READY_CYCLES));
          ready_wait = 1'b0;
        end
      end
    end
    if (ready_before && !in_ready) ready_fell = cycle;
    ready_before = in_ready;
  endfunction

  function automatic void compare_word();
    if (exp_index >= exp_count) begin
      fail($sformatf("unexpected primitive word %08h", out_data));
    end else if (out_data != expected[1 + exp_index]) begin
      fail($sformatf("primitive word %0d is %08h, expected %08h (%s)", exp_index, out_data,
                     expected[1 + exp_index], describe(out_data, expected[1 + exp_index])));
    end
    exp_index++;
  endfunction

  function automatic string describe(input logic [31:0] seen, input logic [31:0] want);
    if (want[31:30] == 2'b10) begin
      return $sformatf("tag %0d/%0d vertex %0d/%0d sum %0d/%0d", seen[29:20], want[29:20],
                       seen[19:11], want[19:11], seen[10:0], want[10:0]);
    end
    return $sformatf("bin %0d/%0d hits %0d/%0d flags %03h/%03h", seen[29:21], want[29:21],
                     seen[20:10], want[20:10], seen[9:0], want[9:0]);
  endfunction

  function automatic void finish_window(input longint now);
    window_record_t record;
    int             latency;
    int             margin;
    end_pending = 1'b0;
    if (closed.size() == 0) begin
      fail("primitive without a window end");
      return;
    end
    record  = closed.pop_front();
    latency = int'(now - record.first);
    margin  = 2 * record.words + LATENCY_SLACK - latency;
    if (record.measured) begin
      measured_windows++;
      if (margin < least_margin) least_margin = margin;
      if (margin < 0) begin
        fail($sformatf("latency %0d cycles for %0d words, over 2N + 280", latency, record.words));
      end
    end
  endfunction

  always @(negedge clk) begin
    if (armed) monitor();
    -> tick;
  end

  // -------------------------------------------------------------------
  // Stream driver
  // -------------------------------------------------------------------
  function automatic bit chance(input int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  function automatic void drive_quiet();
    in_data  = $urandom;
    in_valid = !in_ready && chance(decoy_pct);
  endfunction

  task automatic offer(input logic [31:0] word);
    forever begin
      @(tick);
      if (in_ready && !chance(stall_pct)) begin
        in_valid = 1'b1;
        in_data  = word;
        note_accept(word, cycle + 1);
        return;
      end
      if (in_ready) begin
        in_valid = 1'b0;
        in_data  = $urandom;
      end else if (chance(decoy_pct)) begin
        in_valid = 1'b1;
        in_data  = $urandom;
      end else begin
        in_valid = 1'b1;
        in_data  = word;
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(tick);
      drive_quiet();
    end
  endtask

  task automatic core_reset(input int cycles, input int assert_ps, input int release_ps, input bit exempt);
    @(tick);
    in_valid = 1'b0;
    #(assert_ps * 1ps);
    rst_n = 1'b0;
    #1ps;
    if (in_ready) fail("in_ready did not fall with rst_n");
    if (out_valid) fail("out_valid did not fall with rst_n");
    window_open = 1'b0;
    end_pending = 1'b0;
    closed.delete();
    out_phase = 0;
    repeat (cycles) begin
      @(tick);
      drive_quiet();
    end

    // A word is offered on the first edge after the release, and must wait
    in_valid = 1'b1;
    in_data  = $urandom;
    #(release_ps * 1ps);
    rst_n         = 1'b1;
    release_cycle = cycle;
    release_check = 2;
    ready_wait    = 1'b1;
    ready_exempt  = exempt;
    ready_count   = 0;
  endtask

  task automatic wait_event(input int number);
    while (!posted[number]) begin
      @(tick);
      drive_quiet();
    end
  endtask

  task automatic drain(input int target, input int limit);
    int waited;
    waited = 0;
    while (exp_index < target || out_phase != 0) begin
      @(tick);
      drive_quiet();
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain: %0d of %0d primitive words after %0d cycles", exp_index, target, limit));
        return;
      end
    end
  endtask

  // in_ready stays low through MBIST, with junk offered, and rises in
  // time; the span counts from its fall. A fall still on its way is
  // awaited for up to 100 cycles.
  task automatic hold_low(input int least, input int most);
    longint span;
    longint entry;
    entry = cycle;
    while (in_ready && cycle - entry < 100) begin
      @(tick);
      drive_quiet();
    end
    if (in_ready) fail("in_ready still high 100 cycles after MBIST was due");
    while (!in_ready) begin
      @(tick);
      in_valid = 1'b1;
      in_data  = $urandom;
      if (cycle - ready_fell > most) begin
        fail($sformatf("in_ready still low %0d cycles into MBIST", most));
        break;
      end
    end
    span = cycle - ready_fell;
    $display("run %s: in_ready low for %0d cycles through MBIST", case_name, span);
    if (span < least) fail($sformatf("in_ready rose %0d cycles into MBIST, under %0d", span, least));
    in_valid = 1'b0;
  endtask

  // in_ready must reach the level within "most" clk edges of the marked
  // tck edge. The wait gives up after give_up edges.
  task automatic ready_edge(input int mark, input bit level, input int most, input int give_up);
    longint edges;
    string  moved;
    string  previous;
    string  held;
    moved    = "fell";
    previous = "high";
    if (level) begin
      moved    = "rose";
      previous = "low";
    end
    wait_event(mark);
    if (mark_ready[mark] == level) fail($sformatf("in_ready not %s at tck edge %0d", previous, mark));
    while (in_ready != level && cycle - mark_cycle[mark] < give_up) begin
      @(tick);
      drive_quiet();
    end
    edges = cycle - mark_cycle[mark];
    held  = "";
    if (tck_held) held = ", tck held low";
    if (in_ready != level) begin
      fail($sformatf("in_ready still %s %0d clk edges after tck edge %0d%s", previous, edges, mark, held));
      return;
    end
    $display("run %s: in_ready %s %0d clk edges after tck edge %0d%s", case_name, moved, edges, mark, held);
    if (level) clear_cycles = int'(edges);
    if (edges > most) fail($sformatf("in_ready %s %0d clk edges after tck edge %0d, over %0d", moved,
                                     edges, mark, most));
  endtask

  // One word held on the port with in_valid high until it is taken, at
  // least "least" and at most "most" cycles after the marked tck edge.
  // The marked edge can be required inside the bank clear that follows
  // rst_n or the edge "start".
  task automatic hold_word(input logic [31:0] word, input int mark, input bit in_clear, input int start,
                           input int least, input int most);
    longint taken;
    forever begin
      @(tick);
      in_valid = 1'b1;
      in_data  = word;
      if (in_ready) break;
      if (posted[mark] && cycle - mark_cycle[mark] > most) begin
        fail($sformatf("word %08h still waiting %0d cycles after tck edge %0d", word, most, mark));
        in_valid = 1'b0;
        return;
      end
    end
    note_accept(word, cycle + 1);
    if (!posted[mark]) begin
      fail($sformatf("word %08h taken before tck edge %0d", word, mark));
      return;
    end
    taken = cycle + 1 - mark_cycle[mark];
    $display("run %s: word %08h taken %0d cycles after tck edge %0d", case_name, word, taken, mark);
    if (taken < least) fail($sformatf("word %08h taken %0d cycles after tck edge %0d, under %0d", word,
                                      taken, mark, least));
    if (in_clear) check_in_clear($sformatf("tck edge %0d", mark), mark_cycle[mark], start);
  endtask

  // A TAP action that must fall inside the bank clear after rst_n, or
  // after the marked edge "start" where that is not 0. The clear is taken
  // to last as long as the last one measured.
  function automatic void check_in_clear(input string what, input longint when, input int start);
    longint after;
    string  from;
    after = when - release_cycle;
    from  = "rst_n rose";
    if (start != 0) begin
      after = when - mark_cycle[start];
      from  = $sformatf("tck edge %0d", start);
    end
    $display("run %s: %s at cycle %0d, %0d cycles after %s, in a clear of %0d", case_name, what, when, after,
             from, clear_cycles);
    if (clear_cycles == 0 || after < 0 || after >= clear_cycles) begin
      fail($sformatf("%s %0d cycles after %s, outside the clear of %0d", what, after, from, clear_cycles));
    end
  endfunction

  // Fault word: partition [3:0] (F for none), address [12:4], bit [18:13],
  // kind [21:19], ports [23:22] (0 both, 1 A, 2 B), bank [27:24] (F for every bank)
  task automatic set_fault(input logic [1:0] target, input logic [31:0] data);
    vtx_tb_pkg::fault_t fault;
    if (target == 2'd2) begin
      vtx_tb_pkg::table_faults.delete();
      vtx_tb_pkg::bank_faults.delete();
      return;
    end
    // 20 macros with eight lanes, 16 with six
    if (vtx_tb_pkg::sram_models != 20 && vtx_tb_pkg::sram_models != 16) begin
      fail($sformatf("fault hook needs the bench's SRAM models, %0d found", vtx_tb_pkg::sram_models));
    end
    fault.partition = data[3:0] == 4'hF ? -1 : int'(data[3:0]);
    fault.address   = int'(data[12:4]);
    fault.bit_index = int'(data[18:13]);
    fault.kind      = vtx_tb_pkg::fault_kind_t'(data[21:19]);
    fault.port_a    = data[23:22] != 2'd2;
    fault.port_b    = data[23:22] != 2'd1;
    fault.bank      = data[27:24] == 4'hF ? -1 : int'(data[27:24]);
    if (target == 2'd0) vtx_tb_pkg::table_faults.push_back(fault);
    else vtx_tb_pkg::bank_faults.push_back(fault);
  endtask

  task automatic stream_thread();
    for (int index = 0; index < STIM_DEPTH; index++) begin
      logic [7:0]  code;
      logic [23:0] arg;
      logic [31:0] data;
      logic [31:0] least;
      logic [31:0] most;
      {code, arg, data, least, most} = stim[index];
      case (code)
        OP_WORD:       offer(data);
        OP_IDLE:       idle(int'(arg));
        OP_RESET:      core_reset(int'(arg[15:0]), int'(data[15:0]), int'(data[31:16]), arg[16]);
        OP_MODE: begin
          stall_pct = int'(data[7:0]);
          decoy_pct = int'(data[15:8]);
          measure   = data[16];
        end
        OP_SIGNAL:     posted[arg[7:0]] = 1'b1;
        OP_WAIT:       wait_event(int'(arg[7:0]));
        OP_DRAIN:      drain(int'(data), int'(arg));
        OP_MARK: begin
          if (arg == 0) $display("FIGURE peak_start_ns %0d", longint'($realtime));
          else $display("FIGURE peak_end_ns %0d", longint'($realtime));
        end
        OP_LOW_SPAN:   hold_low(int'(arg), int'(data));
        OP_FAULT:      set_fault(arg[1:0], data);
        OP_READY_EDGE: ready_edge(int'(arg[7:0]), arg[8], int'(data[15:0]), int'(data[31:16]));
        OP_HOLD_WORD:  hold_word(data, int'(arg[7:0]), arg[8], int'(arg[16:9]), int'(least), int'(most));
        OP_END:        return;
        default:       ;
      endcase
    end
    fail("stimulus has no end");
  endtask

  // -------------------------------------------------------------------
  // TAP driver
  // -------------------------------------------------------------------
  tap_state_t tap_state = TEST_LOGIC_RESET;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // tdo is low outside the shift states
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      if (tap_armed && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
        fail($sformatf("tdo high in TAP state %s", tap_state.name()));
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // Clock cycle of the last Capture-DR
  longint capture_cycle = 0;

  always @(posedge tck) begin
    if (tap_state == CAPTURE_DR) capture_cycle = cycle;
  end

  // tdo moves only on the falling edge of tck
  always @(tdo) begin
    if (tap_armed && trst_n && tck) fail("tdo changed while tck is high");
  end

  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    repeat (cycles) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_pin(input int low_ns, input int delay_ps);
    @(negedge tck);
    tms = 1'b0;
    #(delay_ps * 1ps);
    trst_n = 1'b0;
    #(low_ns * 1ns);
    @(negedge tck);
    #(tck_period * 0.3);
    trst_n = 1'b1;
    @(posedge tck);
  endtask

  task automatic ir_scan(input logic [3:0] code);
    logic [3:0] captured;
    logic       unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], captured[index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured != 4'b0101) fail($sformatf("instruction register captured %04b", captured));
  endtask

  // Both scans with a stop in Pause and a return through Exit2 to Shift
  task automatic ir_scan_paused(input logic [3:0] code);
    logic [3:0] captured;
    logic       unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, code[0], captured[0]);
    tap_step(1'b1, code[1], captured[1]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, code[2], captured[2]);
    tap_step(1'b1, code[3], captured[3]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured != 4'b0101) fail($sformatf("instruction register captured %04b across a pause", captured));
  endtask

  task automatic dr_scan_paused(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic unused;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length / 2 || index == length - 1, value[index], captured[index]);
      if (index == length / 2 && index != length - 1) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Every transition that the scans above leave out, ending in Run-Test/Idle
  task automatic tap_walk();
    logic        unused;
    logic [0:18] modes;
    modes = 19'b1_0_1_0_1_1_1_1_0_1_0_0_1_1_1_1_1_0_0;
    foreach (modes[index]) tap_step(modes[index], 1'b0, unused);
  endtask

  // tms steps, first in bit 0. The falling edge of the last step can be
  // marked for the stream side, and tck held low after it until the
  // stream posts the release.
  task automatic tap_moves(input int count, input logic [31:0] modes, input int mark, input int release_event);
    logic unused;
    for (int index = 0; index < count - 1; index++) tap_step(modes[index], 1'b0, unused);
    @(negedge tck);
    tms = modes[count - 1];
    tdi = 1'b0;
    if (mark != 0) begin
      mark_cycle[mark] = cycle;
      mark_ready[mark] = in_ready;
      posted[mark]     = 1'b1;
      $display("run %s: tck edge %0d at cycle %0d in %s", case_name, mark, cycle, tap_state.name());
    end
    if (release_event != 0) begin
      tck_held = 1'b1;
      while (!posted[release_event]) @(tick);
      tck_held = 1'b0;
    end
    @(posedge tck);
  endtask

  // A one shifted in first, then zeros: it leaves on tdo after as many
  // shifts as the selected register has bits
  task automatic dr_length(input int shifts, input int want);
    logic unused;
    logic out;
    int   seen;
    seen = -1;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < shifts; index++) begin
      tap_step(index == shifts - 1, index == 0, out);
      if (out) seen = index;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    $display("run %s: the one shifted in first left after %0d shifts", case_name, seen);
    if (seen != want) fail($sformatf("selected data register has %0d bits, expected %0d", seen, want));
  endtask

  task automatic dr_scan(input int length, input logic [31:0] value, input bit pause, output logic [31:0] captured);
    logic unused;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, value[index], captured[index]);
    end
    if (pause) begin
      tap_step(1'b0, 1'b0, unused);
    end else begin
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  function automatic void check_capture(input string what, input logic [31:0] captured,
                                        input logic [31:0] want, input logic [31:0] mask);
    if ((captured & mask) != (want & mask)) begin
      fail($sformatf("%s captured %08h, expected %08h under mask %08h", what, captured, want, mask));
    end
  endfunction

  task automatic tap_thread();
    for (int index = 0; index < STIM_DEPTH; index++) begin
      logic [7:0]  code;
      logic [23:0] arg;
      logic [31:0] data;
      logic [31:0] want;
      logic [31:0] mask;
      logic [31:0] captured;
      logic        unused;
      {code, arg, data, want, mask} = stim[index];
      case (code)
        OP_TRST:      tap_reset_pin(int'(arg), int'(data));
        OP_TLR: begin
          repeat (5) tap_step(1'b1, 1'b0, unused);
          tap_step(1'b0, 1'b0, unused);
        end
        OP_IR:        ir_scan(arg[3:0]);
        OP_DR: begin
          dr_scan(int'(arg[5:0]), data, 1'b0, captured);
          if (arg[8]) check_in_clear($sformatf("DR scan %0d capture", index), capture_cycle, 0);
          check_capture($sformatf("DR scan %0d", index), captured, want, mask);
        end
        OP_DR_PREP: begin
          dr_scan(int'(arg[5:0]), data, 1'b1, captured);
          check_capture($sformatf("DR scan %0d", index), captured, want, mask);
        end
        OP_DR_UPDATE: begin
          tap_step(1'b1, 1'b0, unused);
          tap_step(1'b1, 1'b0, unused);
          if (arg[7:0] != 0) posted[arg[7:0]] = 1'b1;
          tap_step(1'b0, 1'b0, unused);
        end
        OP_POLL: begin
          bit stopped;
          stopped = 1'b0;
          for (int poll = 0; poll < int'(arg[15:0]) && !stopped; poll++) begin
            dr_scan(STATUS_BITS, 32'h0, 1'b0, captured);
            stopped = (captured[7:0] & arg[23:16]) == data[7:0];
            if (!stopped) tap_idle(3);
          end
          if (!stopped) begin
            fail($sformatf("MBIST_STATUS poll %0d gave up at %06h", index, captured));
          end
          check_capture($sformatf("MBIST_STATUS poll %0d", index), captured, want, mask);
        end
        OP_IR_PAUSE:  ir_scan_paused(arg[3:0]);
        OP_DR_PAUSE: begin
          dr_scan_paused(int'(arg[5:0]), data, captured);
          check_capture($sformatf("paused DR scan %0d", index), captured, want, mask);
        end
        OP_TAP_WALK:  tap_walk();
        OP_TAP_MOVES: tap_moves(int'(arg[4:0]), data, int'(arg[12:5]), int'(arg[20:13]));
        OP_DR_LENGTH: dr_length(int'(arg[7:0]), int'(data));
        OP_TIDLE:     tap_idle(int'(arg));
        OP_TSIGNAL:   posted[arg[7:0]] = 1'b1;
        OP_TWAIT: begin
          while (!posted[arg[7:0]]) @(negedge tck);
        end
        OP_TEND:      return;
        default:      ;
      endcase
    end
  endtask

  // -------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------
  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
      $finish;
    end
  end

  // Core and TAP come out of reset side by side. Each side runs in its
  // own process, since forks inside tasks trip the simulator's code
  // splitting.
  bit power_started = 1'b0;
  bit core_up       = 1'b0;
  bit tap_up        = 1'b0;
  bit threads_go    = 1'b0;
  bit stream_done   = 1'b0;
  bit tap_done      = 1'b0;

  task automatic power_up();
    #1ns;
    rst_n  = 1'b0;
    trst_n = 1'b0;
    power_started = 1'b1;
    wait (core_up && tap_up);
  endtask

  initial begin
    wait (power_started);
    repeat (3) @(tick);
    armed = 1'b1;
    repeat (8) @(tick);
    #1.7ns;
    rst_n         = 1'b1;
    release_cycle = cycle;
    ready_wait    = 1'b1;
    ready_count   = 0;
    while (!in_ready) @(tick);
    vtx_tb_pkg::sram_checks = 1'b1;
    core_up = 1'b1;
  end

  initial begin
    wait (power_started);
    @(negedge tck);
    tms = 1'b0;
    @(negedge tck);
    #(tck_period * 0.3);
    trst_n = 1'b1;
    @(posedge tck);
    tap_armed = 1'b1;
    tap_up = 1'b1;
  end

  initial begin
    wait (threads_go);
    stream_thread();
    stream_done = 1'b1;
  end

  initial begin
    wait (threads_go);
    tap_thread();
    tap_done = 1'b1;
  end

  initial begin
    string base;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case_name = test_name;
    if ($value$plusargs("seed=%d", seed)) case_name = $sformatf("%s_%0d", test_name, seed);
    base = {"tests/cases/", case_name};
    for (int index = 0; index < STIM_DEPTH; index++) stim[index] = '0;
    for (int index = 0; index < EXPECT_DEPTH; index++) expected[index] = '0;
    for (int index = 0; index < 256; index++) posted[index] = 1'b0;
    $readmemh({base, ".stim.hex"}, stim);
    $readmemh({base, ".expect.hex"}, expected);
    exp_count = int'(expected[0]);
    watchdog_cycles = 0;
    if (stim[0][127:120] != OP_LIMIT || exp_count == 0) begin
      $display("BENCH FAIL: no stimulus for %s", case_name);
      $error("missing or empty files under %s", base);
      $finish;
    end
    watchdog_cycles = longint'(stim[0][95:64]);
    $display("run %s: %0d primitives expected, clk %.3f ns, tck %.1f ns", case_name, exp_count / 2,
             clk_period, tck_period);

    power_up();
    threads_go = 1'b1;
    wait (stream_done && tap_done);
    drain(exp_count, 5000);
    idle(60);

    $display("FIGURE cycles %0d", cycle);
    if (measured_windows > 0) begin
      $display("FIGURE hit_interval_cycles %.3f", worst_interval);
      $display("FIGURE latency_margin_cycles %0d", least_margin);
    end
    if (exp_index != exp_count) fail($sformatf("%0d of %0d primitive words seen", exp_index, exp_count));
    if (window_open || closed.size() != 0) fail("a window end is still waiting for its primitive");
    if (errors == 0) begin
      $display("run %s: %0d primitives checked in %0d cycles", case_name, exp_count / 2, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
