# =====================================================================
# timing_tight_period.sdc: functional mode at 5 ns, fails setup
# =====================================================================

set clk_period 5.0
set test_value 0
set scan_value 0

source [file join [file dirname [info script]] ../../../constraints/vtx_top/common.sdc]
