# =====================================================================
# corner_rc.tcl: parasitics of each corner as the sign-off reads them
# =====================================================================

# The sign-off extraction takes the slow corner with maximum and the
# fast corner with minimum capacitance: its parasitics of the top of
# top-signoff-2 state the same extraction with a capacitance unit of
# 1.12 pF at slow, 1 pF at typical and 0.88 pF at fast, and the same
# resistance at all three. The flow's own extraction is the nominal one.
set ::corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc corner_cap_scale {corner} {
  if {![dict exists $::corner_cap_scale $corner]} {
    error "no capacitance scale for corner $corner"
  }
  return [dict get $::corner_cap_scale $corner]
}

# A copy of a nominal parasitics file with the corner's capacitance:
# only its capacitance unit changes. Returns the copy's path.
proc corner_spef {spef corner out} {
  set scale [corner_cap_scale $corner]
  set in  [open $spef r]
  set dst [open $out w]
  set done 0
  while {[gets $in line] >= 0} {
    if {!$done && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
      set line [format "*C_UNIT %.6g %s" [expr {$value * $scale}] $unit]
      set done 1
    }
    puts $dst $line
  }
  close $in
  close $dst
  if {!$done} {
    error "$spef has no *C_UNIT line"
  }
  return $out
}
