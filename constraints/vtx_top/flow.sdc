# =====================================================================
# flow.sdc: implementation constraints of the top
# =====================================================================

# The flow times func with scan_en and test_mode left free, so that the
# shift paths also get hold repair. ORFS reads a copy of this file from
# its results folder, so the shared part is found through the
# environment.
set clk_period 8.333
set test_value free
set scan_value free

source [file join $::env(VTX_TOP_SDC_DIR) common.sdc]

# ---------------------------------------------------------------------
# Static test pins
# ---------------------------------------------------------------------
# scan_en and test_mode hold still within every mode, and each sign-off
# mode fixes them by case analysis. Timed here at the functional period,
# their nets to every scan flop and clock gate missed by up to 5 ns and
# held timing repair at global route for over ten minutes. They get no
# setup check in the flow. Hold stays, so shift paths keep hold repair.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# ---------------------------------------------------------------------
# Repair targets
# ---------------------------------------------------------------------
# Strip nets run long, and repair left a small gate on such a net at
# 1.2 ns of slew, which is inside the Liberty limit. After global
# routing the same nets were slower by over a nanosecond, more than
# timing repair could recover there. The flow's limit is 1.2 ns, which
# SLEW_MARGIN halves to a repair target of 0.6 ns on every net. Sign-off
# holds the design to the Liberty limits.
set_max_transition 1.2 [current_design]
