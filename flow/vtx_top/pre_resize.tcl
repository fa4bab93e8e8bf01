# =====================================================================
# pre_resize.tcl: scan chains, shared ties and spares after placement
# =====================================================================

source [file join $::env(VTX_TOP_FLOW) scan.tcl]
source [file join $::env(VTX_ROOT) flow common tie_share.tcl]
source [file join $::env(VTX_ROOT) flow common spares.tcl]
