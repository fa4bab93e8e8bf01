# =====================================================================
# routed_timing.tcl: extracted timing of the partition at every corner
# =====================================================================

source [file join $::env(VTX_ROOT) flow common corner_rc.tcl]

# Reads STEM.spef at each loaded corner's capacitance, as the sign-off
# extracts them, and times typical in a session of its own, since the
# flow loads only slow and fast. The SDC asks for the registers' mean
# clock arrival, so it is read between two reads of the parasitics.
# Returns each corner's worst setup and hold slack.
proc corner_slacks {label stem} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [corner_spef $stem.spef $corner ${stem}_$corner.spef]
  }
  set ::clock_tree_built 1
  source [file join $::env(VTX_PART_SDC_DIR) flow.sdc]
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${stem}_$corner.spef
  }

  set slacks [dict create]
  foreach corner $::env(CORNERS) {
    dict set slacks $corner [list [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }

  set ::env(VTX_HOLD_CORNER) typ
  set ::env(VTX_HOLD_STEM)   $stem
  exec [info nameofexecutable] -no_init -exit \
    [file join $::env(VTX_ROOT) flow vtx_part corner_timing.tcl] >& ${stem}_typ.log
  set log [open ${stem}_typ.log r]
  set text [read $log]
  close $log
  if {![regexp {FLW-1101\] typ: setup (\S+) ns, hold (\S+) ns} $text -> setup hold]} {
    utl::error FLW 1102 "no typical timing in ${stem}_typ.log"
  }
  dict set slacks typ [list $setup $hold]

  dict for {corner pair} $slacks {
    lassign $pair setup hold
    utl::info FLW 1103 [format "%s, %s: setup %.3f ns, hold %.3f ns" $label $corner $setup $hold]
  }
  return $slacks
}
