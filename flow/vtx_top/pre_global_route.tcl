# =====================================================================
# pre_global_route.tcl: layer capacity for global routing
# =====================================================================

source $::env(VTX_ROOT)/flow/common/route_layers.tcl

# The strip is the top's only room for horizontal wires, since the
# partitions block Metal1 to TopMetal1 and the straps take most of
# TopMetal2. The 48 FIFO entry trees each span the FIFO's 1.3 mm, and
# clock nets made up a third of the wires in overflowing cells. With
# half of Metal3 held back, global routing overflowed by 5,000 tracks in
# the middle 1.75 mm of the strip, and at 0.15 still by 1,500. Metal3
# and Metal5 keep only a small margin here.
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal5 0.05
