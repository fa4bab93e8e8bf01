# =====================================================================
# antenna_margin.tcl: antenna repair with margin after routing
# =====================================================================

# The flow's repair counts a driver's diffusion on any layer, while the
# stricter antenna deck counts it only from the layer that joins it. A
# net at 189 of 200 on Metal3 in the flow's count read 201 on Metal4 in
# the stricter deck (part-route-11). Nets within 10% of the limit
# therefore get a diode too, and the changed nets are routed again.
if {[repair_antennas -ratio_margin 10]} {
  detailed_route {*}$::all_args
}
