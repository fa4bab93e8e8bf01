# =====================================================================
# shift.sdc: scan shift mode of the partition
# =====================================================================

set clk_period 40.0
set test_value 1
set scan_value free

source [file join [file dirname [info script]] common.sdc]
