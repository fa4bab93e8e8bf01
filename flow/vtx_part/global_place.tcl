# =====================================================================
# global_place.tcl: hook after global placement of the partition
# =====================================================================

set common [file join [file dirname [info script]] .. common]

# ---------------------------------------------------------------------
# Edge registers beside the pins
# ---------------------------------------------------------------------
# The placer pulls a few input registers (hit_in, end_in) 450 um south
# to their loads in the bank band, where they hang on a long clock
# branch and miss the edge tree's insertion delay by 0.12 ns. Every edge
# register farther than VTX_EDGE_REACH from the north edge is moved
# into the north band at its own x, and legalization places it there.
source [file join [file dirname [info script]] edge_registers.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set reach [expr {round($::env(VTX_EDGE_REACH) * $dbu)}]
set row   [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach inst [edge_registers $block] {
  lassign [$inst getLocation] x y
  if {[$core yMax] - $y > $reach} {
    $inst setLocation $x [expr {[$core yMax] - 4 * $row}]
    incr moved
  }
}
utl::info FLW 949 "$moved edge registers moved into the north band"
source [file join $common scan_stitch.tcl]
source [file join $common connect_supplies.tcl]
