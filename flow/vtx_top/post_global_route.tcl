# =====================================================================
# post_global_route.tcl: repair on global-route parasitics
# =====================================================================

# Each repair is followed by a full global route, not by the flow's
# incremental one. The strip has little room left after the first
# route, and the incremental route sent the changed nets round through
# the channels: one merge net of 150 um ran 2.5 mm, to the south edge
# and back, and the route after the timing repair did not converge.
proc route_all {report} {
  global_route -congestion_report_file $::env(REPORTS_DIR)/$report {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}

# ---------------------------------------------------------------------
# Slew, capacitance and fanout
# ---------------------------------------------------------------------
# The flow's empty incremental session ahead of this hook can leave the
# estimate unusable for repair (EST-0104), so a failed first attempt
# routes the design afresh and repairs again.
if {[catch {repair_design_helper} message]} {
  utl::warn FLW 981 "repair_design stopped ($message), repeating it after a fresh global route"
  route_all congestion_pre_repair.rpt
  repair_design_helper
}
detailed_placement
route_all congestion_post_repair_design.rpt

# ---------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------
repair_timing_helper
detailed_placement
route_all congestion_post_repair_timing.rpt

# ---------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------
# Moved here from the flow's own step, which ran ahead of this hook
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
