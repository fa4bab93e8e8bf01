# =====================================================================
# flow.sdc: implementation constraints of the top
# =====================================================================

# The flow times func with scan_en and test_mode left free, so that the
# shift paths also get hold repair. ORFS reads a copy of this file from
# its results folder, so the shared part is found through the
# environment.
set clk_period 8.333
set test_value free

source [file join $::env(VTX_TOP_SDC_DIR) common.sdc]
