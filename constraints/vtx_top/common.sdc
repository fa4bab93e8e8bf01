# =====================================================================
# common.sdc: clocks, port budgets and crossings of the top
# =====================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 100.0       [get_ports tck]

set_clock_uncertainty -setup 0.25 [get_clocks {clk tck}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk tck}]

# ---------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------------
# test_mode is static within a mode. scan_en is tied in func and bist,
# and left free in shift, so that both the shift and the capture cycle
# are timed with the enable switching at its input delay.
if {$test_value ne "free"} {
  set_case_analysis $test_value [get_ports test_mode]
}
if {$scan_value ne "free"} {
  set_case_analysis $scan_value [get_ports scan_en]
}

# ---------------------------------------------------------------------
# Port electrical
# ---------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------------
# Event builder stream (clk)
# ---------------------------------------------------------------------
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 3.3  [get_ports {in_data[*] in_valid}]
set_input_delay  {*}$outside -min 0.0  [get_ports {in_data[*] in_valid}]
set_output_delay {*}$outside -max 4.2  [get_ports in_ready]
set_output_delay {*}$outside -min 0.0  [get_ports in_ready]

# ---------------------------------------------------------------------
# Trigger primitive (clk)
# ---------------------------------------------------------------------
set_output_delay {*}$outside -max 3.75 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$outside -min 0.0  [get_ports {out_data[*] out_valid}]

# ---------------------------------------------------------------------
# Scan (clk, 40% of the period)
# ---------------------------------------------------------------------
set scan_budget [expr {0.4 * $clk_period}]

set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0          [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------
# Test access port (tck, 40% of the period)
# ---------------------------------------------------------------------
set tap_side   [at_mean_arrival tck]
set tap_budget [expr {0.4 * 100.0}]

set_input_delay  {*}$tap_side -max $tap_budget [get_ports {tms tdi}]
set_input_delay  {*}$tap_side -min 0.0         [get_ports {tms tdi}]
set_output_delay {*}$tap_side -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap_side -min 0.0         [get_ports tdo]

# ---------------------------------------------------------------------
# Crossings between clk and tck
# ---------------------------------------------------------------------
# The clocks are asynchronous. Each crossing is bounded to one clk
# period, so that a new value reaches its destination within one cycle
# of the faster clock, and has no hold check, because the receiving
# side does not sample it on a related edge.
set request_sync [get_cells u_decoder.u_request_sync.stage1*]
set status_sync  [get_cells {u_tap.u_done_sync.stage1* u_tap.u_running_sync.stage1*}]
set fail_copy    [get_cells u_tap.fail_copy*]

# MBIST request, a tck register, into its two-flop synchronizer on clk
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to $request_sync
# The synchronizer resolves the request whatever its arrival.
set_false_path -hold -from [get_clocks tck] -to $request_sync

# MBIST done and running, clk registers, into their synchronizers on tck
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $status_sync
# The synchronizers resolve done and running whatever their arrival.
set_false_path -hold -from [get_clocks clk] -to $status_sync

# Fail bits, clk registers, copied on tck once the synchronized done
# rises, by which time they have been still for at least two tck cycles
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $fail_copy
# The copy is enabled only while the fail bits are still.
set_false_path -hold -from [get_clocks clk] -to $fail_copy

# ---------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------
# Both resets are asserted without a clock, so their input delays only
# name the domain that they enter. The bounds below replace the timing.
# rst_n takes no reference pin, because the bound ignores clock latency
# but not a reference pin's arrival, which would count the top's whole
# insertion delay (4.3 ns) into the 4-ns wire bound.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay {*}$tap_side 0.0 [get_ports trst_n]

# rst_n is released through the reset synchronizer. The bound keeps the
# wire from the pin to the synchronizer and to the test-mode reset mux
# short. In test mode the mux hands the pin to every reset register, and
# the tester holds it still for whole cycles, so there the bound is one
# period. Held at 4 ns, that tree missed by 2 ns in shift.
if {$test_value eq "0"} {
  set reset_bound 4.0
} else {
  set reset_bound $clk_period
}
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
# The synchronizer, not a hold check, protects the release of rst_n.
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP. The bound keeps its wire short against the
# 100 ns tck period.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports trst_n]
# The TAP leaves Test-Logic-Reset only on tms, so the release of trst_n
# needs no hold check.
set_false_path -hold -from [get_ports trst_n]
