# =====================================================================
# route_layers.tcl: per-layer capacity for global routing
# =====================================================================

# Metal2 carries the cell and macro pin escapes, so it is kept the
# least crowded to speed up detailed routing. Metal3 keeps a little more
# than half its tracks, because below the macros' Metal5 straps it is
# the only horizontal layer through the mouths where the partition's
# bank bands open into the side channel, and at 0.50 those overflowed.
# The level may give its own Metal3 figure in VTX_METAL3_ADJUSTMENT.
set metal3 0.40
if {[info exists ::env(VTX_METAL3_ADJUSTMENT)]} {
  set metal3 $::env(VTX_METAL3_ADJUSTMENT)
}
set adjustments [list Metal2 0.65 Metal3 $metal3]

set tech   [ord::get_db_tech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top    [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < $lowest || $level > $top} {
    continue
  }
  set name [$layer getName]
  set value 0.15
  if {[dict exists $adjustments $name]} {
    set value [dict get $adjustments $name]
  }
  set_global_routing_layer_adjustment $name $value
}
