# =====================================================================
# views.sdc: clock of the partition's timing views
# =====================================================================

# The views carry no driving cell, load or uncertainty, because
# write_timing_model counts each of them into every arc and the top
# applies its own. scan_en and test_mode stay free so that the shift
# paths keep their arcs.
create_clock -name clk -period 8.333 [get_ports clk]

# ---------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------
# The partition's own derates stay inside its arcs, as in flat timing.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
