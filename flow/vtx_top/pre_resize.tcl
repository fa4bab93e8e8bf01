# =====================================================================
# pre_resize.tcl: scan chains and shared ties after global placement
# =====================================================================

source [file join $::env(VTX_TOP_FLOW) scan.tcl]
source [file join $::env(VTX_ROOT) flow common tie_share.tcl]
