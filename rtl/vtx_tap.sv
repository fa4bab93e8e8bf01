// =====================================================================
// vtx_tap.sv: test access port with MBIST registers
// =====================================================================

module vtx_tap
  import vtx_pkg::*;
#(
  // MBIST_STATUS keeps five fail bits a partition for any LANES
  parameter int STATUS_FAILS = PARTS * 5
) (
  input  logic                    tck,
  input  logic                    trst_n,
  input  logic                    tms,
  input  logic                    tdi,
  output logic                    tdo,

  // MBIST request on tck, status from clk
  output logic                    mbist_request,
  input  logic                    mbist_done,
  input  logic                    mbist_running,
  input  logic [STATUS_FAILS-1:0] mbist_fail
);

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  // Instructions and register values
  localparam int          STATUS_BITS     = 2 + STATUS_FAILS;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0100;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1565_4001;

  logic [3:0]                state;
  logic [3:0]                state_next;
  logic [3:0]                ir_shift;
  logic [3:0]                instruction;
  logic [31:0]               dr_shift;
  logic                      control_update;
  logic                      request_rise;

  logic                      done_sync;
  logic                      done_seen;
  logic                      done_rise;
  logic                      running_sync;
  logic                      done_copy;
  logic [STATUS_FAILS-1:0]   fail_copy;

  // ===================================================================
  // Controller
  // ===================================================================

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // ===================================================================
  // Instruction register
  // ===================================================================

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      ir_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // Loaded on the falling edge inside Update-IR and Test-Logic-Reset, so
  // that it holds with tck stopped low after that edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // ===================================================================
  // Data registers
  // ===================================================================

  // One shift register serves every instruction, entered at the length
  // of the selected register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_CTRL:   dr_shift[0] <= mbist_request;
        IR_MBIST_STATUS: dr_shift[STATUS_BITS-1:0] <= {fail_copy, running_sync, done_copy};
        default:         dr_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift[STATUS_BITS-1:0] <= {tdi, dr_shift[STATUS_BITS-1:1]};
        default:         dr_shift[0] <= tdi;
      endcase
    end
  end

  // MBIST request, loaded on the falling edge like the instruction
  assign control_update = (state == UPDATE_DR) & (instruction == IR_MBIST_CTRL);

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      mbist_request <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      mbist_request <= 1'b0;
    else if (control_update)
      mbist_request <= dr_shift[0];
  end

  // A 0-to-1 update, marked on the same falling edge from the request as
  // it stood before it, clears the status copies on the next rising edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      request_rise <= 1'b0;
    else
      request_rise <= control_update & !mbist_request & dr_shift[0];
  end

  // ===================================================================
  // MBIST status
  // ===================================================================

  vtx_sync u_done_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .async_in (mbist_done),
    .sync_out (done_sync)
  );

  vtx_sync u_running_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .async_in (mbist_running),
    .sync_out (running_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      done_seen <= 1'b0;
    else
      done_seen <= done_sync;
  end

  assign done_rise = done_sync & !done_seen;

  // The fail bits are stable while done is high, so they are taken on
  // the rise of the synchronized done
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_copy <= 1'b0;
      fail_copy <= '0;
    end else if (request_rise) begin
      done_copy <= 1'b0;
      fail_copy <= '0;
    end else if (done_rise) begin
      done_copy <= 1'b1;
      fail_copy <= mbist_fail;
    end
  end

  // ===================================================================
  // Output
  // ===================================================================

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
