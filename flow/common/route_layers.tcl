# =====================================================================
# route_layers.tcl: per-layer capacity for global routing
# =====================================================================

# Metal2 carries the cell and macro pin escapes, so it is kept the
# least crowded to speed up detailed routing. Metal3 keeps a little more
# than half its tracks, because below the macros' Metal5 straps it is
# the only horizontal layer through the mouths where the partition's
# bank bands open into the side channel, and at 0.50 those overflowed.
set adjustments {Metal2 0.65 Metal3 0.40}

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
