# =====================================================================
# straps.tcl: supply straps, south margin rails and taps
# =====================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]

set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]

# Coordinates in um, snapped to the manufacturing grid
proc on_grid {value} {
  set block [ord::get_db_block]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  return [expr {round($value * [$block getDbUnitsPerMicron] / $grid) * $grid}]
}

proc shape {net layer x1 y1 x2 y2} {
  set wire [lindex [[[ord::get_db_block] findNet $net] getSWires] 0]
  odb::dbSBox_create $wire $layer [on_grid $x1] [on_grid $y1] [on_grid $x2] [on_grid $y2] STRIPE
}

# ---------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  $supply setSpecial
  if {[llength [$supply getSWires]] == 0} {
    odb::dbSWire_create $supply ROUTED
  }
}

# ---------------------------------------------------------------------
# Partition stripes by query
# ---------------------------------------------------------------------
# Every TopMetal1 supply stripe of every partition gets a TopMetal2 strap
# of the same net straight above it, running from the south margin to
# the north edge.
set stripes     {}
set part_bottom $die_y
set part_top    0.0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vtx_part"} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is [$inst getOrient], the straps expect R0"
  }
  lassign [$inst getLocation] origin_x origin_y
  set box [$inst getBBox]
  set part_bottom [expr {min($part_bottom, [$box yMin] / double($dbu))}]
  set part_top    [expr {max($part_top, [$box yMax] / double($dbu))}]

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "POWER" && [$mterm getSigType] ne "GROUND"} {
      continue
    }
    set net [[$iterm getNet] getName]
    foreach mpin [$mterm getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[[$pin_box getTechLayer] getName] eq "TopMetal1"} {
          lappend stripes [list \
            [expr {($origin_x + [$pin_box xMin]) / double($dbu)}] \
            [expr {($origin_x + [$pin_box xMax]) / double($dbu)}] $net]
        }
      }
    }
  }
}
if {[llength $stripes] == 0} {
  error "no TopMetal1 supply stripes found on the partitions"
}

# Pieces of one stripe, split along its length, become one strap.
set merged {}
foreach stripe [lsort -real -index 0 $stripes] {
  lassign $stripe x1 x2 net
  if {[llength $merged] > 0} {
    lassign [lindex $merged end] last_x1 last_x2 last_net
    if {$net eq $last_net && $x1 <= $last_x2} {
      lset merged end [list $last_x1 [expr {max($x2, $last_x2)}] $net]
      continue
    }
  }
  lappend merged $stripe
}

# Each strap covers VTX_STRAP_COVER of the pitch of the stripes around
# it, and never less than its stripe. Wide TopMetal2 lines that run
# side by side want 5 um between them.
set cover  $::env(VTX_STRAP_COVER)
set count  [llength $merged]
set straps {}
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $merged $index] x1 x2 net
  set middle [expr {($x1 + $x2) / 2.0}]
  set left   [expr {$index > 0 ? [lindex $merged [expr {$index - 1}] 1] : 0.0}]
  set right  [expr {$index < $count - 1 ? [lindex $merged [expr {$index + 1}] 0] : $die_x}]
  set pitch  [expr {min($middle - $left, $right - $middle)}]
  set half   [expr {max(($x2 - $x1) / 2.0, $cover * $pitch / 2.0)}]
  lappend straps [list [expr {$middle - $half}] [expr {$middle + $half}] $net]
}

set previous {}
foreach strap $straps {
  if {$previous ne "" && [lindex $strap 0] - [lindex $previous 1] < 5.0} {
    error [format "straps at %.2f and %.2f um are closer than 5 um" [lindex $previous 1] [lindex $strap 0]]
  }
  set previous $strap
}

# ---------------------------------------------------------------------
# South margin
# ---------------------------------------------------------------------
# Two bands run the full width: VSS next to the edge and VDD north of
# it. Each band is a TopMetal1 rail under TopMetal2 pieces. VSS straps
# cross the VDD band on TopMetal2 through gaps in its pieces and end in
# the VSS band, and VDD straps end in the VDD band. Every strap, piece
# and tap reaches its rail through TopVia2 arrays, so that no current
# depends on two shapes of one layer merely overlapping.
set vss_low    1.0
set vss_high   19.0
set vdd_low    22.0
set vdd_piece  24.0
set vdd_high   [expr {$part_bottom - 2.0}]
set clearance  5.0
set tap_width  30.0
set edge_x1    1.0
set edge_x2    [expr {$die_x - 1.0}]

shape VSS $tm1 $edge_x1 $vss_low $edge_x2 $vss_high
shape VDD $tm1 $edge_x1 $vdd_low $edge_x2 $vdd_high

# Taps, five per rail. Each VDD tap crosses the VSS band, so it goes
# in the gap between VSS straps nearest to its tenth of the edge, and
# the VSS tap sits just east of it.
proc free_gap {straps want width clearance die_x} {
  set best ""
  set left 0.0
  foreach strap [concat $straps [list [list $die_x $die_x VSS]]] {
    lassign $strap x1 x2 net
    if {$net ne "VSS"} {
      continue
    }
    set low  [expr {$left + $clearance}]
    set high [expr {$x1 - $clearance - $width}]
    if {$high >= $low} {
      set x [expr {min(max($want, $low), $high)}]
      if {$best eq "" || abs($x - $want) < abs($best - $want)} {
        set best $x
      }
    }
    set left $x2
  }
  if {$best eq ""} {
    error "no gap of $width um between VSS straps for a VDD tap"
  }
  return $best
}

foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set bterm  [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $supply $net]
  }
  $bterm setSigType [$supply getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
}

set taps {}
for {set tap 0} {$tap < 5} {incr tap} {
  set want   [expr {$die_x * (2 * $tap + 1) / 10.0 - $tap_width - $clearance / 2.0}]
  set vdd_x1 [free_gap $straps $want $tap_width $clearance $die_x]
  set vss_x1 [expr {$vdd_x1 + $tap_width + $clearance}]
  lappend taps [list VDD $vdd_x1 0.0 [expr {$vdd_x1 + $tap_width}] $vdd_high]
  lappend taps [list VSS $vss_x1 0.0 [expr {$vss_x1 + $tap_width}] $vss_high]
}
foreach tap $taps {
  lassign $tap net x1 y1 x2 y2
  shape $net $tm2 $x1 $y1 $x2 $y2
  set bpin [odb::dbBPin_create [$block findBTerm $net]]
  odb::dbBox_create $bpin $tm2 [on_grid $x1] [on_grid $y1] [on_grid $x2] [on_grid $y2]
  $bpin setPlacementStatus FIRM
}

# TopMetal2 pieces: VSS everywhere but around the VDD taps, VDD
# everywhere but around the VSS straps.
proc pieces {net layer low high blocked x1 x2 clearance} {
  set start $x1
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span from to
    if {$from - $clearance - $start >= 2.0} {
      shape $net $layer $start $low [expr {$from - $clearance}] $high
    }
    set start [expr {max($start, $to + $clearance)}]
  }
  if {$x2 - $start >= 2.0} {
    shape $net $layer $start $low $x2 $high
  }
}

set vdd_taps   {}
set vss_straps {}
foreach tap $taps {
  if {[lindex $tap 0] eq "VDD"} {
    lappend vdd_taps [list [lindex $tap 1] [lindex $tap 3]]
  }
}
foreach strap $straps {
  if {[lindex $strap 2] eq "VSS"} {
    lappend vss_straps [lrange $strap 0 1]
  }
}
pieces VSS $tm2 $vss_low $vss_high $vdd_taps $edge_x1 $edge_x2 $clearance
pieces VDD $tm2 $vdd_piece $vdd_high $vss_straps $edge_x1 $edge_x2 $clearance

# ---------------------------------------------------------------------
# Straps
# ---------------------------------------------------------------------
set strap_top [expr {$die_y - 1.0}]
set strip_low [expr {$part_top + 2.0}]
set width     {VDD 0.0 VSS 0.0}

foreach strap $straps {
  lassign $strap x1 x2 net
  dict set width $net [expr {[dict get $width $net] + $x2 - $x1}]

  set low [expr {$net eq "VDD" ? $vdd_piece : $vss_low}]
  shape $net $tm2 $x1 $low $x2 $strap_top

  # TopMetal1 under the strap in the strip, for the strip grid's Metal5
  shape $net $tm1 $x1 $strip_low $x2 $strap_top
}

puts [format "straps: %d, TopMetal2 width VDD %.1f um, VSS %.1f um" \
  [llength $straps] [dict get $width VDD] [dict get $width VSS]]
foreach net {VDD VSS} {
  if {[dict get $width $net] < $::env(VTX_RAIL_MIN_WIDTH)} {
    error "$net straps are [dict get $width $net] um wide, below $::env(VTX_RAIL_MIN_WIDTH) um"
  }
}
foreach tap $taps {
  puts [format "tap %s at x %.2f to %.2f um" [lindex $tap 0] [lindex $tap 1] [lindex $tap 3]]
}
