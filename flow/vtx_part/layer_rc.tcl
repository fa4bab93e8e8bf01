# =====================================================================
# layer_rc.tcl: layer parasitics matched to the partition's extraction
# =====================================================================

source [file join $::env(PLATFORM_DIR) setRC.tcl]

# A least-squares fit of the extracted capacitance of 3,225 routed nets
# against their length on each layer gave 0.189 fF/um on Metal5, 2.2
# times the platform's figure, while Metal2 to Metal4 lay within 30% of
# theirs. Long nets cross the bands on Metal5, so repair at global route
# saw their slew at about half its extracted value. Metal5 takes the
# fitted figure.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.889E-04
