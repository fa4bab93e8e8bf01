# =====================================================================
# pre_global_route.tcl: partition hook ahead of global routing
# =====================================================================

source [file join $::env(VTX_ROOT) flow common route_layers.tcl]

# The flow's repair after global routing calls repair_timing_helper,
# which gate_enables.tcl replaces
set ::vtx_estimate -global_routing
source [file join [file dirname [info script]] gate_enables.tcl]
