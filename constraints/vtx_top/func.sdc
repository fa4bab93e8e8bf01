# =====================================================================
# func.sdc: functional mode of the top
# =====================================================================

set clk_period 8.333
set test_value 0
set scan_value 0

source [file join [file dirname [info script]] common.sdc]
