# =====================================================================
# layer_rc.tcl: layer parasitics matched to the partition's extraction
# =====================================================================

source [file join $::env(PLATFORM_DIR) setRC.tcl]
source [file join $::env(VTX_ROOT) flow common corner_rc.tcl]

# A least-squares fit of the extracted capacitance of 3,225 routed nets
# against their length on each layer gave 0.189 fF/um on Metal5, 2.2
# times the platform's figure, while Metal2 to Metal4 lay within 30% of
# theirs. Long nets cross the bands on Metal5, so repair at global route
# saw their slew at about half its extracted value. Metal5 takes the
# fitted figure.
set routed_layers {
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 1.889E-04
}

# The slow corner takes the sign-off extraction's capacitance scale.
# With the nominal figures, the flow's last report of part-route-16 gave
# +0.08 ns of setup at slow where sign-off gave -0.119 ns, on the long
# reset net into the bank clock gates. The fast corner keeps the nominal
# figures: with its scale of 0.88, part-route-21 missed hold at sign-off
# by 6 ps (part-signoff-12). The placement estimate keeps its figures,
# since the edge tree's delay loop is fitted to them.
set corners {}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
foreach corner $corners {
  set scale [expr {$corner eq "slow" ? [corner_cap_scale slow] : 1.0}]
  foreach {layer resistance capacitance} $routed_layers {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
}
if {[llength $corners] == 0} {
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.889E-04
}
