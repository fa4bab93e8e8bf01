# =====================================================================
# common.sdc: clock and port budgets of the partition
# =====================================================================

# Each mode file sets clk_period, test_value (test_mode) and scan_value
# (scan_en) before sourcing this file. A value of "free" leaves the pin
# untied.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ---------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------
# Test pins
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
# Port budgets
# ---------------------------------------------------------------------
# Every partition input and output is registered at the partition edge,
# and so is every spine and merge stage at the top, so each boundary
# path is one register to register hop of wire. It is split evenly:
# half a period outside the pin, half inside.
set boundary_budget [expr {0.5 * $clk_period}]
set outside [at_mean_arrival clk]

# Inputs from the spine, MBIST control and scan
set_input_delay {*}$outside -max $boundary_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]

# Outputs to the merge, MBIST status and scan
set_output_delay {*}$outside -max $boundary_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
