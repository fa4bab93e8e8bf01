# =====================================================================
# corner_timing.tcl: routed timing of one corner in its own session
# =====================================================================

source [file join $::env(VTX_ROOT) flow common corner_rc.tcl]

set corner $::env(VTX_HOLD_CORNER)
set stem   $::env(VTX_HOLD_STEM)

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $stem.odb

# Parasitics, SDC, parasitics again
# The SDC asks for the registers' mean clock arrival, so the parasitics
# are read ahead of it and once more after it, as the sign-off does.
set spef [corner_spef $stem.spef $corner ${stem}_$corner.spef]
read_spef $spef
set ::clock_tree_built 1
source [file join $::env(VTX_PART_SDC_DIR) flow.sdc]
set_propagated_clock [all_clocks]
read_spef $spef

utl::info FLW 1101 [format "%s: setup %.3f ns, hold %.3f ns" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay min -group_path_count 3 -format end
