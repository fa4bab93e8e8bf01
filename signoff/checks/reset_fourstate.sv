// =====================================================================
// reset_fourstate.sv: control outputs known after reset, four-state
// =====================================================================

module reset_fourstate;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD   = 8.333;
  localparam real TCK_PERIOD   = 100.0;
  localparam int  RESET_CYCLES = 40;
  localparam int  ACT_CYCLES   = 8;
  localparam int  RUN_CYCLES   = 3000;

  logic       clk    = 1'b0;
  logic       rst_n;
  logic       tck    = 1'b0;
  logic       trst_n;
  logic       tms    = 1'b1;
  logic       tdi    = 1'b0;
  wire        tdo;
  wire        in_ready;
  wire        out_valid;
  wire [31:0] out_data;
  wire [7:0]  scan_out;

  // Functional mode, no words offered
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

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #37.3;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // -------------------------------------------------------------------
  // Windows and monitor
  // -------------------------------------------------------------------
  // The port registers and the TAP reset asynchronously, so their
  // outputs are judged from 1 ns after their reset falls. The chain ends
  // reset through the synchronizer and the partition input register,
  // so scan_out is judged from the ACT_CYCLES-th clk edge.
  localparam int OUTPUTS = 11;

  bit  port_window = 1'b0;
  bit  tap_window  = 1'b0;
  bit  scan_window = 1'b0;
  bit  unknown [OUTPUTS];
  real first   [OUTPUTS];
  real since   [OUTPUTS];
  real spent   [OUTPUTS];

  function automatic string output_name(input int index);
    case (index)
      0:       return "in_ready";
      1:       return "out_valid";
      2:       return "tdo";
      default: return $sformatf("scan_out[%0d]", index - 3);
    endcase
  endfunction

  // Time in the window with the output at X or Z
  function automatic void judge(input int index, input logic value, input bit window);
    if (unknown[index]) begin
      spent[index]   += $realtime - since[index];
      unknown[index]  = 1'b0;
    end
    if (window && $isunknown(value)) begin
      if (first[index] == 0.0) first[index] = $realtime;
      since[index]   = $realtime;
      unknown[index] = 1'b1;
    end
  endfunction

  always @(in_ready, port_window)  judge(0, in_ready, port_window);
  always @(out_valid, port_window) judge(1, out_valid, port_window);
  always @(tdo, tap_window)        judge(2, tdo, tap_window);

  for (genvar k = 0; k < 8; k++) begin : g_scan
    always @(scan_out[k], scan_window) judge(3 + k, scan_out[k], scan_window);
  end

  real ready_rose = 0.0;

  always @(posedge in_ready) begin
    if (rst_n === 1'b1 && ready_rose == 0.0) ready_rose = $realtime;
  end

  // -------------------------------------------------------------------
  // TAP
  // -------------------------------------------------------------------
  task automatic step(input logic mode, input logic data_in);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
  endtask

  // From Run-Test/Idle through a scan of one register and back
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] value);
    step(1'b1, 1'b0);
    if (instruction) step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int index = 0; index < length; index++) step(index == length - 1, value[index]);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  // -------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------
  initial begin
    string view;
    real   released;
    string problems;
    int    ready_cycle;
    if (!$value$plusargs("view=%s", view)) view = "unnamed";
    $display("windows: in_ready and out_valid from 1 ns after rst_n falls, tdo from 1 ns after trst_n falls,");
    $display("scan_out from clk edge %0d after rst_n falls, all until %0d cycles after release", ACT_CYCLES,
             RUN_CYCLES);

    // Every register and both resets start unknown
    #1;
    rst_n  = 1'b0;
    trst_n = 1'b0;
    #1;
    port_window = 1'b1;
    tap_window  = 1'b1;
    repeat (ACT_CYCLES) @(posedge clk);
    #1;
    scan_window = 1'b1;
    repeat (RESET_CYCLES - ACT_CYCLES) @(posedge clk);

    @(negedge tck);
    #(TCK_PERIOD * 0.3);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    released = $realtime;

    // IDCODE and MBIST_STATUS through the TAP, clk running on
    step(1'b0, 1'b0);
    tap_scan(1'b1, 4, 32'h1);
    tap_scan(1'b0, 32, 32'h0);
    tap_scan(1'b1, 4, 32'h5);
    tap_scan(1'b0, 22, 32'h0);
    while ($realtime < released + RUN_CYCLES * CLK_PERIOD) @(posedge clk);

    problems = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      string ending;
      ending = "";
      if (unknown[index]) begin
        spent[index] += $realtime - since[index];
        ending        = ", and still at the end";
      end
      if (first[index] != 0.0) begin
        $display("%s unknown from %.3f ns, for %.3f ns in all%s", output_name(index), first[index],
                 spent[index], ending);
        if (problems == "") problems = "unknown after reset: ";
        else problems = {problems, ", "};
        problems = {problems, output_name(index)};
      end
    end

    // A run in which in_ready never rises proves nothing
    if (ready_rose == 0.0) begin
      $display("in_ready did not rise after release");
      if (problems != "") problems = {problems, ", "};
      problems = {problems, "in_ready never rose"};
    end else begin
      ready_cycle = int'((ready_rose - released) / CLK_PERIOD);
      $display("in_ready rose %0d cycles after release", ready_cycle);
    end

    if (problems == "") begin
      $display("CHECK PASS reset_fourstate: %s, %s to %0d cycles after release", view,
               "in_ready, out_valid, tdo and scan_out[7:0] known from reset", RUN_CYCLES);
      $finish;
    end else begin
      $display("CHECK FAIL reset_fourstate: %s, %s", view, problems);
      $fatal(1);
    end
  end

endmodule
