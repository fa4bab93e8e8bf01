# =====================================================================
# views.sdc: clocks of the top's timing views
# =====================================================================

# The views carry no driving cell, load or uncertainty, because
# write_timing_model counts each of them into every arc and the chip
# applies its own. scan_en and test_mode stay free so that the shift
# paths keep their arcs.
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name tck -period 100.0 [get_ports tck]

# The crossings between the two clocks are synchronized inside the
# block, so the views hold no arc between them.
set_clock_groups -asynchronous -group clk -group tck

# ---------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
