# =====================================================================
# pins.tcl: partition pins on the north edge
# =====================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Pins sit on Metal4 tracks (0.48 um), six tracks apart within a group
set layer     Metal4
set track     0.48
set pitch     [expr {6 * $track}]
set group_gap [expr {30 * $track}]
set pin_size  {0.20 0.80}

# ---------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------
proc ports_matching {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

set broadcast [ports_matching $block {bc_valid bc_data*}]
set peaks     [ports_matching $block {pk_valid pk_peak*}]
set west_groups [list \
  [ports_matching $block {bist_run bist_busy bist_done bist_fail*}] \
  [ports_matching $block {scan_en test_mode scan_in* scan_out*}] \
  [ports_matching $block {clk rst_n}]]

set grouped [concat $broadcast $peaks {*}$west_groups]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $grouped [$bterm getName]] < 0} {
    utl::error FLW 911 "Port [$bterm getName] belongs to no pin group"
  }
}

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
proc on_track {x track} {
  return [expr {round($x / $track) * $track}]
}

proc place_group {names x0 pitch layer y pin_size} {
  set x $x0
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

set y      [expr {double([$die yMax]) / $dbu}]
set centre [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]

# Broadcast centred on the edge, peaks to its east
set start [on_track [expr {$centre - ([llength $broadcast] - 1) * $pitch / 2}] $track]
set end   [place_group $broadcast $start $pitch $layer $y $pin_size]
place_group $peaks [expr {$end - $pitch + $group_gap}] $pitch $layer $y $pin_size

# MBIST, scan, clock and reset to its west
set east [expr {$start - $group_gap}]
foreach names $west_groups {
  set west [expr {$east - ([llength $names] - 1) * $pitch}]
  place_group $names $west $pitch $layer $y $pin_size
  set east [expr {$west - $group_gap}]
}
if {$east + $group_gap < double([$die xMin]) / $dbu} {
  utl::error FLW 912 "North pins run past the west edge"
}
