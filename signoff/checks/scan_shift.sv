// =====================================================================
// scan_shift.sv: chain flush, with every SRAM held quiet
// =====================================================================

package scan_shift_macros;
  int watched  = 0;
  int asserted = 0;
endpackage

// One macro enable pin, counted at every shift it is high
module scan_shift_enable #(
  parameter string PIN = ""
) (
  input logic clk,
  input logic pin
);

  int    shifts = 0;
  int    high   = 0;
  string place;

  initial begin
    place = $sformatf("%m");
    place = place.substr(0, place.len() - PIN.len() - 10);
    if (place.substr(0, 14) == "scan_shift.dut.") place = place.substr(15, place.len() - 1);
    scan_shift_macros::watched++;
  end

  // Sampled once the shift edge has settled, as the next edge takes it
  always @(negedge clk) begin
    if (pin) begin
      if (high == 0) begin
        $display("macro %s %s asserted at shift %0d", place, PIN, shifts);
        scan_shift_macros::asserted++;
      end
      high++;
    end
    shifts++;
  end

endmodule

module scan_shift;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int    CHAINS  = 8;
  localparam string LEVEL   = "vtx_top";
`else
  localparam int    CHAINS  = 2;
  localparam string LEVEL   = "vtx_part";
`endif
  localparam int    LONGEST = 2048;
  localparam int    RANDOM  = 2 * LONGEST;
  localparam int    SHIFTS  = 4 * LONGEST + RANDOM + 2;
  localparam real   PERIOD  = 40.0;
  localparam real   SPREAD  = 2.0;

  // Pattern positions: zeros, a walking one, zeros, random bits, ones,
  // a walking zero, ones
  localparam int    ONE_AT  = LONGEST;
  localparam int    ZERO_AT = 3 * LONGEST + RANDOM + 1;

  logic              clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [CHAINS-1:0] partition_out;

  // -------------------------------------------------------------------
  // Design in shift mode
  // -------------------------------------------------------------------
`ifdef SCAN_TOP
  vtx_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .in_data   (32'h0),
    .in_valid  (1'b0),
    .in_ready  (),
    .out_data  (),
    .out_valid (),
    .tck       (1'b0),
    .trst_n    (1'b0),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Chain k leaves partition k/2 at its scan output k mod 2 for the top
  // segment
  assign partition_out = {dut.u_part3.scan_out, dut.u_part2.scan_out,
                          dut.u_part1.scan_out, dut.u_part0.scan_out};
`else
  vtx_part dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .bc_valid  (1'b0),
    .bc_data   (32'h0),
    .pk_valid  (),
    .pk_peak   (),
    .bist_run  (1'b0),
    .bist_busy (),
    .bist_done (),
    .bist_fail (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  assign partition_out = scan_out;
`endif

  // -------------------------------------------------------------------
  // Macro enables
  // -------------------------------------------------------------------
  // Every kit SRAM of the netlist, by master name. The netlist's own
  // count of these pins (+macro_pins) shows that none was missed.
  bind RM_IHPSG13_1P_512x64_c2_bm_bist scan_shift_enable #(.PIN("A_MEN"))      u_watch_A_MEN      (.clk(A_CLK), .pin(A_MEN));
  bind RM_IHPSG13_1P_512x64_c2_bm_bist scan_shift_enable #(.PIN("A_BIST_EN"))  u_watch_A_BIST_EN  (.clk(A_CLK), .pin(A_BIST_EN));
  bind RM_IHPSG13_1P_512x64_c2_bm_bist scan_shift_enable #(.PIN("A_BIST_MEN")) u_watch_A_BIST_MEN (.clk(A_CLK), .pin(A_BIST_MEN));
  bind RM_IHPSG13_2P_256x32_c2_bm_bist scan_shift_enable #(.PIN("A_MEN"))      u_watch_A_MEN      (.clk(A_CLK), .pin(A_MEN));
  bind RM_IHPSG13_2P_256x32_c2_bm_bist scan_shift_enable #(.PIN("A_BIST_EN"))  u_watch_A_BIST_EN  (.clk(A_CLK), .pin(A_BIST_EN));
  bind RM_IHPSG13_2P_256x32_c2_bm_bist scan_shift_enable #(.PIN("A_BIST_MEN")) u_watch_A_BIST_MEN (.clk(A_CLK), .pin(A_BIST_MEN));
  bind RM_IHPSG13_2P_256x32_c2_bm_bist scan_shift_enable #(.PIN("B_MEN"))      u_watch_B_MEN      (.clk(B_CLK), .pin(B_MEN));
  bind RM_IHPSG13_2P_256x32_c2_bm_bist scan_shift_enable #(.PIN("B_BIST_EN"))  u_watch_B_BIST_EN  (.clk(B_CLK), .pin(B_BIST_EN));
  bind RM_IHPSG13_2P_256x32_c2_bm_bist scan_shift_enable #(.PIN("B_BIST_MEN")) u_watch_B_BIST_MEN (.clk(B_CLK), .pin(B_BIST_MEN));

  // -------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------
  bit pattern  [CHAINS][SHIFTS];
  bit observed [CHAINS][SHIFTS];
  bit passed   [CHAINS][SHIFTS];

  function automatic string grouped(input int value);
    string text;
    text = $sformatf("%0d", value);
    for (int index = text.len() - 3; index > 0; index -= 3) begin
      text = {text.substr(0, index - 1), ",", text.substr(index, text.len() - 1)};
    end
    return text;
  endfunction

  // Shifts from the walking one going in to a trace showing it
  function automatic int arrival(input bit trace [SHIFTS], input bit polarity);
    for (int t = ONE_AT; t <= ONE_AT + LONGEST; t++) begin
      if (trace[t] == polarity) return t - ONE_AT;
    end
    return -1;
  endfunction

  // Positions where a trace differs from the pattern delayed by length
  function automatic int mismatches(input bit trace [SHIFTS], input bit sent [SHIFTS],
                                    input int length, output int first);
    int count;
    count = 0;
    first = -1;
    for (int t = length; t < SHIFTS; t++) begin
      if (trace[t] != sent[t - length]) begin
        if (count == 0) first = t - length;
        count++;
      end
    end
    return count;
  endfunction

  int    expected_flops;
  int    expected_pins;
  string problems = "";

  function automatic void problem(input string text);
    if (problems != "") problems = {problems, ", "};
    problems = {problems, text};
  endfunction

  initial begin
    int total;
    int shortest;
    int longest;

    if (!$value$plusargs("flops=%d", expected_flops)) begin
      $display("CHECK FAIL scan_shift: no +flops count of scan flops given");
      $fatal(1);
    end
    if (!$value$plusargs("macro_pins=%d", expected_pins)) begin
      $display("CHECK FAIL scan_shift: no +macro_pins count of macro enable pins given");
      $fatal(1);
    end

    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < SHIFTS; t++) begin
        if (t == ONE_AT)                                       pattern[k][t] = 1'b1;
        else if (t > 2 * LONGEST && t <= 2 * LONGEST + RANDOM) pattern[k][t] = 1'($urandom);
        else if (t > 2 * LONGEST + RANDOM && t != ZERO_AT)     pattern[k][t] = 1'b1;
        else                                                   pattern[k][t] = 1'b0;
      end
    end

    // Outputs are sampled after the last edge has settled, before the next
    for (int t = 0; t < SHIFTS; t++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][t];
      #(PERIOD / 4);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][t] = scan_out[k];
        passed[k][t]   = partition_out[k];
      end
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    // -----------------------------------------------------------------
    // Lengths and patterns
    // -----------------------------------------------------------------
    total    = 0;
    shortest = 1 << 30;
    longest  = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int    length;
      int    segment;
      int    count;
      int    first;
      string route;

      length = arrival(observed[k], 1'b1);
      if (length < 1) begin
        length = arrival(observed[k], 1'b0);
        if (length > 0) begin
          $display("chain %0d: the pattern comes out inverted after %s flops", k, grouped(length));
          problem($sformatf("chain %0d inverted", k));
        end else begin
          $display("chain %0d: the walking one did not come out within %s shifts", k, grouped(LONGEST));
          problem($sformatf("chain %0d cut or stuck", k));
        end
        continue;
      end
      total += length;
      if (length < shortest) shortest = length;
      if (length > longest)  longest  = length;

      route = "";
`ifdef SCAN_TOP
      segment = arrival(passed[k], 1'b1);
      if (segment < 1 || segment >= length) begin
        $display("chain %0d: the walking one does not pass u_part%0d chain %0d", k, k / 2, k % 2);
        problem($sformatf("chain %0d misses u_part%0d", k, k / 2));
      end else begin
        count = mismatches(passed[k], pattern[k], segment, first);
        if (count != 0) begin
          $display("chain %0d: %0d bits changed at u_part%0d scan_out[%0d], first at pattern bit %0d",
                   k, count, k / 2, k % 2, first);
          problem($sformatf("chain %0d changes the pattern", k));
        end
        route = $sformatf(", %0d in u_part%0d chain %0d and %0d at the top",
                          segment, k / 2, k % 2, length - segment);
      end
`endif
      count = mismatches(observed[k], pattern[k], length, first);
      if (count != 0) begin
        $display("chain %0d: %s flops%s, %0d of %0d bits changed, first at pattern bit %0d", k,
                 grouped(length), route, count, SHIFTS - length, first);
        problem($sformatf("chain %0d changes the pattern", k));
      end else begin
        $display("chain %0d: %s flops%s, all %s pattern bits unchanged", k, grouped(length), route,
                 grouped(SHIFTS - length));
      end
    end

    // -----------------------------------------------------------------
    // Every scan flop on one chain, chains balanced
    // -----------------------------------------------------------------
    if (problems == "") begin
      if (total != expected_flops) begin
        $display("chains hold %s flops, the netlist has %s scan flops on chains",
                 grouped(total), grouped(expected_flops));
        problem($sformatf("%s flops on chains of %s", grouped(total), grouped(expected_flops)));
      end
      if (100.0 * (longest - shortest) / shortest > SPREAD) begin
        $display("chain lengths spread %.2f%%, over %.1f%%", 100.0 * (longest - shortest) / shortest,
                 SPREAD);
        problem("chains unbalanced");
      end
    end

    // -----------------------------------------------------------------
    // Every macro enable low through the shift
    // -----------------------------------------------------------------
    $display("macro enables: %0d pins watched, %0d in the netlist, %0d asserted during %s shifts",
             scan_shift_macros::watched, expected_pins, scan_shift_macros::asserted, grouped(SHIFTS));
    if (scan_shift_macros::watched == 0 || expected_pins == 0) begin
      problem("no macro enable pin watched");
    end else if (scan_shift_macros::watched != expected_pins) begin
      problem($sformatf("%0d of %0d macro enable pins watched", scan_shift_macros::watched, expected_pins));
    end
    if (scan_shift_macros::asserted != 0) begin
      problem($sformatf("%0d of %0d macro enable pins asserted in shift", scan_shift_macros::asserted,
                        scan_shift_macros::watched));
    end

    if (problems == "") begin
      $display("CHECK PASS scan_shift: %s, %0d chains, %s to %s flops, %s in all, %0d macro enables held low",
               LEVEL, CHAINS, grouped(shortest), grouped(longest), grouped(total), scan_shift_macros::watched);
      $finish;
    end else begin
      $display("CHECK FAIL scan_shift: %s, %s", LEVEL, problems);
      $fatal(1);
    end
  end

endmodule
