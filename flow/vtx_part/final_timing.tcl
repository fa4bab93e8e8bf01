# =====================================================================
# final_timing.tcl: final timing as the sign-off reads it
# =====================================================================

# The stock report above reads the nominal extraction at both corners.
# Release 1.1 read -0.031 ns of hold there at fast, where the sign-off,
# at 0.88 of the capacitance, read +0.003 ns.
source [file join $::env(VTX_ROOT) flow vtx_part routed_timing.tcl]

corner_slacks "final" $::env(RESULTS_DIR)/6_final
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 3 -format end
