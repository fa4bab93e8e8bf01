# =====================================================================
# layer_rc.tcl: the top's estimated parasitics, fitted to its extraction
# =====================================================================

source [file join $::env(PLATFORM_DIR) setRC.tcl]
source [file join $::env(VTX_ROOT) flow common corner_rc.tcl]

# The platform's figures set the routed top's clock 0.5 ns too early at
# the slow corner (3.2 ns estimated after the tree, 3.75 ns in sign-off
# of top-route-4), so the tree was balanced against the partitions on
# the wrong figure. A least-squares fit of the nominal extraction of
# top-route-4 (4,450 nets of 20 um or more, length on each layer from
# the routed wires) gave, in kohm and pF per um:
#
#   layer    resistance   capacitance   platform R, C
#   Metal2   0.44e-3      1.00e-4       2.54e-3, 1.69e-4
#   Metal3   0.44e-3      2.07e-4       1.54e-3, 1.83e-4
#   Metal4   0.44e-3      1.44e-4       0.63e-3, 1.66e-4
#   Metal5   0.44e-3      2.20e-4       0.68e-3, 0.86e-4
#   via      20 ohm a cut (Via1 to Via4), as the technology LEF
#
# Estimates from placement use one figure for all layers. Against the
# same extraction, the placement estimate of the tree database gave
# 0.72 times the extracted resistance and 1.32 times less capacitance on
# clock nets, and 0.94 and 1.26 on signal nets, route detours included.
# Each corner takes its capacitance scale as the sign-off extraction
# does. With these figures the tree database's estimate came within
# 0.05 ns of the routed top's register arrivals in sign-off, at the
# slow and the fast corner (runs/vtx_top/clock_plan.rst).
set fitted_layers {
  Metal2 0.44e-3 1.002e-4
  Metal3 0.44e-3 2.069e-4
  Metal4 0.44e-3 1.444e-4
  Metal5 0.44e-3 2.202e-4
}
set signal_rc [list [expr {2.07259e-3 * 0.94}] [expr {1.73072e-4 * 1.26}]]
set clock_rc  [list [expr {2.48603e-3 * 0.72}] [expr {1.44812e-4 * 1.32}]]

set corners {}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
foreach corner $corners {
  set scale [corner_cap_scale $corner]
  foreach {layer resistance capacitance} $fitted_layers {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 20e-3
  }
  set_wire_rc -corner $corner -signal -resistance [lindex $signal_rc 0] \
    -capacitance [expr {[lindex $signal_rc 1] * $scale}]
  set_wire_rc -corner $corner -clock -resistance [lindex $clock_rc 0] \
    -capacitance [expr {[lindex $clock_rc 1] * $scale}]
}
