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
# First and last flop of each chain
# ---------------------------------------------------------------------
# A chain's first and last flops meet the top's segments across the
# edge, and sign-off times scan_in into the first flop's scan input in
# every mode. Both must therefore be edge registers on the edge tree:
# each chain starts at the ungated edge register nearest to its
# scan_in pin and ends at the one nearest to its scan_out pin, rather
# than at whatever flops the order by location puts there.
set clock_net [[$block findBTerm clk] getNet]

proc nearest_edge_register {block port clock_net taken} {
  set box   [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest NULL
  set best 0
  foreach inst [edge_registers $block] {
    set clock [$inst findITerm CLK]
    if {[$inst findITerm SCD] eq "NULL" || $clock eq "NULL" || [$clock getNet] ne $clock_net
        || [lsearch -exact $taken $inst] >= 0} {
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
    utl::error FLW 929 "No ungated edge register left for $port"
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 930 [format "%s takes %s, %.0f um away" $port [$nearest getName] [expr {double($best) / $dbu}]]
  return $nearest
}

set chain_firsts {}
set chain_lasts  {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend chain_firsts [nearest_edge_register $block "scan_in\[$chain\]" $clock_net \
    [concat $chain_firsts $chain_lasts]]
  lappend chain_lasts [nearest_edge_register $block "scan_out\[$chain\]" $clock_net \
    [concat $chain_firsts $chain_lasts]]
}
source [file join $common scan_stitch.tcl]
source [file join $common spares.tcl]
source [file join $common connect_supplies.tcl]
