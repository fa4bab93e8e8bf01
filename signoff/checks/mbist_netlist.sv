// =====================================================================
// mbist_netlist.sv: March C- run through the TAP on netlists
// =====================================================================

module mbist_netlist;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real         CLK_PERIOD  = 8.333;
  localparam real         TCK_PERIOD  = 100.0;
  localparam logic [31:0] IDCODE      = 32'h1565_4001;
  localparam logic [3:0]  IR_IDCODE   = 4'b0001;
  localparam logic [3:0]  IR_CONTROL  = 4'b0100;
  localparam logic [3:0]  IR_STATUS   = 4'b0101;
  localparam logic [3:0]  IR_CAPTURE  = 4'b0101;
  localparam int          STATUS_BITS = 22;
  localparam int          MACROS      = 20;
  localparam int          READY_LIMIT = 2000;
  localparam int          POLL_LIMIT  = 200;

  logic       clk    = 1'b0;
  logic       rst_n  = 1'b0;
  logic       tck    = 1'b0;
  logic       trst_n = 1'b0;
  logic       tms    = 1'b1;
  logic       tdi    = 1'b0;
  wire        tdo;
  wire        in_ready;
  wire        out_valid;
  wire [31:0] out_data;
  wire [7:0]  scan_out;

  vtx_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (32'h0),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h0),
    .scan_out  (scan_out)
  );

  // -------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  // tck starts off the clk grid
  initial begin
    #37.3;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // -------------------------------------------------------------------
  // TAP
  // -------------------------------------------------------------------
  // tms and tdi change on the falling edge of tck, tdo is taken on the
  // rising edge
  task automatic step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic idle(input int count);
    logic unused;
    repeat (count) step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle to Run-Test/Idle
  task automatic ir_scan(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++) step(index == 3, code[index], captured[index]);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic dr_scan(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic unused;
    captured = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, value[index], captured[index]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  function automatic string macro_name(input int index);
    if (index % 5 == 0) return $sformatf("partition %0d, time table", index / 5);
    return $sformatf("partition %0d, histogram bank %0d", index / 5, index % 5 - 1);
  endfunction

  // -------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------
  string problems = "";

  function automatic void problem(input string text);
    if (problems != "") problems = {problems, ", "};
    problems = {problems, text};
  endfunction

  initial begin
    logic [3:0]  instruction;
    logic [31:0] captured;
    logic [31:0] idcode;
    logic [31:0] status;
    longint      requested;
    longint      finished;
    int          polls;
    bit          seen_running;
    string       failing;

    // Both resets with clocks running
    repeat (20) @(posedge clk);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    while (!in_ready && cycle < READY_LIMIT) @(posedge clk);
    if (!in_ready) problem($sformatf("in_ready low %0d cycles after reset", READY_LIMIT));

    // Test-Logic-Reset, then Run-Test/Idle
    repeat (5) step(1'b1, 1'b0, captured[0]);
    step(1'b0, 1'b0, captured[0]);

    ir_scan(IR_IDCODE, instruction);
    if (instruction !== IR_CAPTURE) problem($sformatf("instruction register captured %b", instruction));
    dr_scan(32, 32'h0, idcode);
    $display("IDCODE %08h", idcode);
    if (idcode !== IDCODE) problem($sformatf("IDCODE %08h, expected %08h", idcode, IDCODE));

    // Request, then poll until done and no longer running
    ir_scan(IR_CONTROL, instruction);
    dr_scan(1, 32'h1, captured);
    requested = cycle;
    ir_scan(IR_STATUS, instruction);
    seen_running = 1'b0;
    status       = '0;
    for (polls = 1; polls <= POLL_LIMIT; polls++) begin
      dr_scan(STATUS_BITS, 32'h0, status);
      if (status[1] === 1'b1) seen_running = 1'b1;
      if (status[0] === 1'b1 && status[1] === 1'b0) break;
      idle(20);
    end
    finished = cycle;
    $display("MBIST_STATUS %06h after %0d polls, %0d clk cycles from the request", status[21:0],
             polls, finished - requested);

    if (status[0] !== 1'b1) problem("done not set");
    if (status[1] !== 1'b0) problem("running still set");
    if (!seen_running) problem("running never seen");
    failing = "";
    for (int index = 0; index < MACROS; index++) begin
      if (status[2 + index] !== 1'b0) begin
        $display("fail bit %0d (%s) is %b", index, macro_name(index), status[2 + index]);
        if (failing != "") failing = {failing, " "};
        failing = {failing, $sformatf("%0d", index)};
      end
    end
    if (failing != "") problem({"fail bits ", failing});

    if (problems == "") begin
      $display("CHECK PASS mbist_netlist: IDCODE %08h, done, not running, %0d fail bits clear after %0d cycles",
               idcode, MACROS, finished - requested);
      $finish;
    end else begin
      $display("CHECK FAIL mbist_netlist: MBIST_STATUS %06h, %s", status[21:0], problems);
      $fatal(1);
    end
  end

endmodule
