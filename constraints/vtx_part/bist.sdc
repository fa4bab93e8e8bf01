# =====================================================================
# bist.sdc: memory BIST mode of the partition
# =====================================================================

# The macros switch between their functional and BIST pins inside, and
# both sets of pins are timed in every mode, so this mode differs from
# func only in its name.
set clk_period 8.333
set test_value 0
set scan_value 0

source [file join [file dirname [info script]] common.sdc]
