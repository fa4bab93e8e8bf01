# =====================================================================
# spares.tcl: spare cell groups for metal-only ECOs
# =====================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Group mix
# ---------------------------------------------------------------------
# Name suffix and master of every cell of one group. Each input is tied
# low, so every output rests at a fixed level and the flop is held in
# reset with its clock low.
set spare_mix {
  inv0   sg13g2_inv_1
  inv1   sg13g2_inv_1
  buf0   sg13g2_buf_2
  buf1   sg13g2_buf_2
  nand2  sg13g2_nand2_1
  nor2   sg13g2_nor2_1
  and2   sg13g2_and2_1
  or2    sg13g2_or2_1
  xor2   sg13g2_xor2_1
  xnor2  sg13g2_xnor2_1
  mux2   sg13g2_mux2_1
  aoi21  sg13g2_a21oi_1
  oai21  sg13g2_o21ai_1
  flop   sg13g2_sdfrbp_1
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_pin    L_LO
set tie_fanout 8

# ---------------------------------------------------------------------
# Placement areas
# ---------------------------------------------------------------------
# Each row's free spans are its extent less the hard blockages over it.
# Rows with the same spans stack into one rectangle: the bands between
# the macros and the columns beside them in a partition, the strip at
# the top. Slivers of a row or two between macro backs are left out.
set areas {}
set spans_by_row {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$block getBlockages] {
    set cut [$blockage getBBox]
    if {[$blockage isSoft] || [$cut yMin] >= [$box yMax] || [$cut yMax] <= [$box yMin]} {
      continue
    }
    set left {}
    foreach span $spans {
      lassign $span low high
      if {[$cut xMin] > $low} {
        lappend left [list $low [expr {min($high, [$cut xMin])}]]
      }
      if {[$cut xMax] < $high} {
        lappend left [list [expr {max($low, [$cut xMax])}] $high]
      }
    }
    set spans $left
  }
  foreach span $spans {
    lassign $span low high
    if {$high > $low} {
      dict lappend spans_by_row [list $low $high] [list [$box yMin] [$box yMax]]
    }
  }
}
set sliver [expr {3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
dict for {span heights} $spans_by_row {
  lassign $span low high
  set heights [lsort -integer -index 0 $heights]
  set bottom [lindex $heights 0 0]
  set top    [lindex $heights 0 1]
  foreach height [lrange $heights 1 end] {
    lassign $height row_bottom row_top
    if {$row_bottom == $top} {
      set top $row_top
      continue
    }
    if {$top - $bottom >= $sliver} {
      lappend areas [list $low $bottom $high $top]
    }
    set bottom $row_bottom
    set top    $row_top
  }
  if {$top - $bottom >= $sliver} {
    lappend areas [list $low $bottom $high $top]
  }
}

# ---------------------------------------------------------------------
# Groups a rectangle
# ---------------------------------------------------------------------
# Groups stand at equal steps on a rectangle's centre line. A rectangle
# gets enough of them that its farthest point lies within VTX_SPARE_AIM
# of one, which leaves room for legalisation under the 150-um reach.
# Groups beyond that, up to VTX_SPARE_GROUPS, go one at a time to the
# rectangle with the most area a group.
set aim [expr {$::env(VTX_SPARE_AIM) * $dbu}]
set counts {}
foreach area $areas {
  lassign $area x0 y0 x1 y1
  set long  [expr {max($x1 - $x0, $y1 - $y0)}]
  set short [expr {min($x1 - $x0, $y1 - $y0)}]
  if {$short / 2.0 >= $aim} {
    utl::error FLW 960 "a placement area [expr {$short / $dbu}] um across is too wide for one row of spare groups"
  }
  set step [expr {2.0 * sqrt($aim * $aim - $short * $short / 4.0)}]
  lappend counts [expr {max(1, int(ceil($long / $step)))}]
}
while {[tcl::mathop::+ {*}$counts] < $::env(VTX_SPARE_GROUPS)} {
  set most -1
  set index 0
  foreach area $areas count $counts {
    lassign $area x0 y0 x1 y1
    set share [expr {double($x1 - $x0) * ($y1 - $y0) / $count}]
    if {$share > $most} {
      set most $share
      set pick $index
    }
    incr index
  }
  lset counts $pick [expr {[lindex $counts $pick] + 1}]
}

set places {}
foreach area $areas count $counts {
  lassign $area x0 y0 x1 y1
  for {set i 0} {$i < $count} {incr i} {
    set share [expr {($i + 0.5) / $count}]
    if {$x1 - $x0 >= $y1 - $y0} {
      lappend places [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {($y0 + $y1) / 2}]]
    } else {
      lappend places [list [expr {($x0 + $x1) / 2}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    }
  }
  utl::info FLW 961 [format "%d spare groups in the area from (%.1f, %.1f) to (%.1f, %.1f) um" \
    $count [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# ---------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------
# The gates and ties are dont_touch, and so are the tie nets, so that
# repair neither buffers nor removes them. The flop is left free,
# because a dont_touch flop stops the clock tree builder.
set group 0
set held {}
set group_width 0
foreach {suffix master_name} $spare_mix {
  set group_width [expr {$group_width + [[$db findMaster $master_name] getWidth]}]
}
foreach place $places {
  set label [format "spare_%02d" $group]
  lassign $place x y
  set x [expr {$x - $group_width / 2}]

  set inputs {}
  foreach {suffix master_name} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 963 "no master $master_name for the spare groups"
    }
    set inst [odb::dbInst_create $block $master ${label}_$suffix]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$suffix ne "flop"} {
      lappend held $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set x [expr {$x + [$master getWidth]}]
  }

  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie_index [expr {$first / $tie_fanout}]
    set tie [odb::dbInst_create $block $tie_master ${label}_tie$tie_index]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend held $tie
    set net [odb::dbNet_create $block ${label}_low$tie_index]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    set x [expr {$x + [$tie_master getWidth]}]
  }
  incr group
}

# Supply pins first, because global_connect skips a dont_touch cell
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
utl::info FLW 964 "$group spare groups placed"
