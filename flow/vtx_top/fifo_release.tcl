# =====================================================================
# fifo_release.tcl: FIFO tiles freed after global placement
# =====================================================================

# fifo_place.tcl held the entry registers and clock gates FIRM for
# global placement. They are freed here, where they stand, so that
# buffering, legalization and the clock tree treat them like any other
# cell.
set block    [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match {u_fifo.g_entry*} [string map {\\ {}} [$inst getName]]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 965 "$released FIFO cells freed after global placement"
