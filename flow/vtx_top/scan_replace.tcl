# =====================================================================
# scan_replace.tcl: scan flops at the top, then constraints again
# =====================================================================

source [file join $::env(VTX_ROOT) flow common scan_replace.tcl]

# scan_replace makes new register instances. The crossing exceptions
# that named the old ones lose their endpoints and widen to the whole
# clock, so every clock exception is dropped and the constraints are
# read again.
unset_path_exceptions -from [all_clocks]
unset_path_exceptions -hold -from [all_clocks]
read_sdc [file join $::env(VTX_TOP_SDC_DIR) flow.sdc]
