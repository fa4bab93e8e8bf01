# =====================================================================
# flow.sdc: implementation constraints of the partition
# =====================================================================

# The flow times func with scan_en and test_mode left free, so that the
# shift paths also get hold repair. ORFS reads a copy of this file from
# its results folder, so common.sdc is found through the environment.
set clk_period 8.333
set test_value free
set scan_value free

source [file join $::env(VTX_PART_SDC_DIR) common.sdc]

# ---------------------------------------------------------------------
# Static test pins
# ---------------------------------------------------------------------
# scan_en and test_mode hold still within every mode and are tied by
# case analysis at sign-off. The flow times them only so that their
# fan-out trees are built, and gives them the whole cycle for that.
set_input_delay {*}$outside -max 0.0 [get_ports {scan_en test_mode}]
