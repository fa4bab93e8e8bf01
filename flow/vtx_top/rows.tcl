# =====================================================================
# rows.tcl: standard-cell rows in the logic strip only
# =====================================================================

# Rows south of the strip would only lie under the keep-outs and carry
# Metal1 rails into the channels and the south margin, so they go, and
# so does the row over the partitions' pins.
set block     [ord::get_db_block]
set strip_low [expr {round(($::env(PART_TOP) + $::env(PIN_BAND)) * [$block getDbUnitsPerMicron])}]

set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $strip_low} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "removed $removed rows south of the strip, [llength [$block getRows]] rows left"
