# =====================================================================
# fastroute.tcl: routing layers and placement-time capacity
# =====================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A uniform 0.3 reduction serves the placer's congestion estimate. The
# per-layer figures for the router itself are set just before global
# routing, because the placer inflates cells against them.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
