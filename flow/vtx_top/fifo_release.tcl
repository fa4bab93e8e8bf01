# =====================================================================
# fifo_release.tcl: FIFO tiles freed after global placement
# =====================================================================

# fifo_place.tcl held the entry registers, their read-mux gates and the
# clock gates FIRM for global placement. They are freed here, where they
# stand, so that buffering, legalization and the clock tree treat them
# like any other cell.
set block    [ord::get_db_block]
set released 0

proc release {inst} {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    return 0
  }
  $inst setPlacementStatus PLACED
  return 1
}

foreach inst [$block getInsts] {
  if {![string match {u_fifo.g_entry*} [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  incr released [release $inst]
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr released [release [$iterm getInst]]
    }
  }
}
utl::info FLW 985 "$released FIFO cells freed after global placement"
