# =====================================================================
# route_layers.tcl: per-layer capacity for global routing
# =====================================================================

# Metal2 carries the cell and macro pin escapes, so it is kept the
# least crowded to speed up detailed routing.
set adjustments {Metal2 0.65 Metal3 0.50}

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
