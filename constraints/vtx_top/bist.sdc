# =====================================================================
# bist.sdc: memory BIST mode of the top
# =====================================================================

# MBIST is entered and left while clk runs, and the partitions switch
# their macros to the BIST pins inside, so every top path is live in
# both modes. This mode differs from func only in its name.
set clk_period 8.333
set test_value 0
set scan_value 0

source [file join [file dirname [info script]] common.sdc]
