# =====================================================================
# global_place.tcl: hook after global placement of the partition
# =====================================================================

set common [file join [file dirname [info script]] .. common]
source [file join $common scan_stitch.tcl]
source [file join $common connect_supplies.tcl]
