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

# ---------------------------------------------------------------------
# Last flop of each chain
# ---------------------------------------------------------------------
# A chain's last flop meets the first flop of a top segment across the
# edge, so it must be an edge register on the edge tree. Each chain
# therefore ends at the ungated edge register nearest to its scan_out
# pin, rather than at whatever flop the order by location puts last.
set clock_net   [[$block findBTerm clk] getNet]
set chain_lasts {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set box   [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest NULL
  set best 0
  foreach inst [edge_registers $block] {
    set clock [$inst findITerm CLK]
    if {[$inst findITerm SCD] eq "NULL" || $clock eq "NULL" || [$clock getNet] ne $clock_net
        || [lsearch -exact $chain_lasts $inst] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  if {$nearest eq "NULL"} {
    utl::error FLW 929 "No ungated edge register left to end chain $chain"
  }
  lappend chain_lasts $nearest
  utl::info FLW 930 [format "Chain %d ends at %s, %.0f um from scan_out\[%d\]" $chain [$nearest getName] \
    [expr {double($best) / $dbu}] $chain]
}
source [file join $common scan_stitch.tcl]
source [file join $common connect_supplies.tcl]
