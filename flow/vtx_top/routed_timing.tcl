# =====================================================================
# routed_timing.tcl: timing of the top after the tree, by mode
# =====================================================================

# One mode and one corner a session, clocks propagated. Parasitics come
# from the global route, or from the SPEF of the final database.
foreach lib $::env(VTX_TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(VTX_TIMING_ODB)

if {$::env(VTX_TIMING_SPEF) ne ""} {
  read_spef $::env(VTX_TIMING_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
}

set ::clock_tree_built 1
source $::env(VTX_TIMING_SDC)
set_propagated_clock [all_clocks]

puts "mode [file rootname [file tail $::env(VTX_TIMING_SDC)]] at $::env(VTX_TIMING_CORNER)"
report_worst_slack -max
report_worst_slack -min
report_tns

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
