# =====================================================================
# placed_timing.tcl: slow-corner timing of the placed top, by mode
# =====================================================================

# Ideal clocks, parasitics estimated from placement. Each mode's SDC is
# read in a session of its own.
foreach lib $::env(VTX_TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(VTX_TIMING_ODB)
read_sdc $::env(VTX_TIMING_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "mode [file rootname [file tail $::env(VTX_TIMING_SDC)]] at slow_1p08V_125C"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew input_pins} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
