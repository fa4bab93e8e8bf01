# =====================================================================
# keepouts.tcl: placement blockages around the macros
# =====================================================================

# Each macro gets a hard placement blockage around it, deeper on the
# pin side so that cells do not crowd the Metal2 pin escapes. The gaps
# between macro backs stay empty. The blockages are added after the
# macro placer, because its fit check fails with them in place even
# though every macro is already fixed.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set pin_halo  [expr {round($::env(VTX_PIN_HALO) * $dbu)}]
set edge_halo [expr {round($::env(VTX_EDGE_HALO) * $dbu)}]

proc keep_out {block x0 y0 x1 y1} {
  set core [$block getCoreArea]
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  if {$x1 > $x0 && $y1 > $y0} {
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  }
}

# Returns north or south for the edge that the placed macro's signal
# pins face.
proc pin_side {inst} {
  set box   [$inst getBBox]
  set total 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    incr total [expr {([$pin yMin] + [$pin yMax]) / 2}]
    incr count
  }
  if {$total / $count < ([$box yMin] + [$box yMax]) / 2} {
    return south
  }
  return north
}

# ---------------------------------------------------------------------
# Halos
# ---------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box   [$inst getBBox]
  set south $edge_halo
  set north $edge_halo
  if {[pin_side $inst] eq "north"} {
    set north $pin_halo
  } else {
    set south $pin_halo
  }
  keep_out $block [expr {[$box xMin] - $edge_halo}] [expr {[$box yMin] - $south}] \
                  [expr {[$box xMax] + $edge_halo}] [expr {[$box yMax] + $north}]
  lappend macros [list [$box yMin] $inst]
}

# ---------------------------------------------------------------------
# Gaps between macro backs
# ---------------------------------------------------------------------
set macros [lsort -integer -index 0 $macros]
foreach lower [lrange $macros 0 end-1] upper [lrange $macros 1 end] {
  set lower [lindex $lower 1]
  set upper [lindex $upper 1]
  if {[pin_side $lower] ne "south" || [pin_side $upper] ne "north"} {
    continue
  }
  set low  [$lower getBBox]
  set high [$upper getBBox]
  keep_out $block [expr {min([$low xMin], [$high xMin])}] [$low yMax] \
                  [expr {max([$low xMax], [$high xMax]) + $edge_halo}] [$high yMin]
}

utl::info FLW 907 "[llength [$block getBlockages]] placement blockages around [llength $macros] macros"
