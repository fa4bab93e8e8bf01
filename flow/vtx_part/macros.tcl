# =====================================================================
# macros.tcl: macro stack of the partition
# =====================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set grid  [$tech getManufacturingGrid]

proc um {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# ---------------------------------------------------------------------
# Find the macros by master
# ---------------------------------------------------------------------
set time_table_master RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_master       RM_IHPSG13_2P_256x32_c2_bm_bist

set time_tables {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $time_table_master {lappend time_tables $inst} \
    $bank_master       {lappend banks $inst}
}
if {[llength $time_tables] != 1 || [llength $banks] != 4} {
  utl::error FLW 901 "Expected 1 time table and 4 banks, found [llength $time_tables] and [llength $banks]"
}

# Bank instances are numbered in their names, so a dictionary sort
# gives banks 0 to 3.
set bank_by_name {}
foreach inst $banks {
  dict set bank_by_name [$inst getName] $inst
}
set banks {}
foreach name [lsort -dictionary [dict keys $bank_by_name]] {
  lappend banks [dict get $bank_by_name $name]
}
lassign $banks bank0 bank1 bank2 bank3
set time_table [lindex $time_tables 0]

# ---------------------------------------------------------------------
# Pin side of each master
# ---------------------------------------------------------------------
# Returns south or north for the edge that carries the signal pins in
# the master's own orientation.
proc native_pin_side {master} {
  set total 0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    incr total [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 902 "[$master getName] has no signal pins"
  }
  if {$total / $count < [$master getHeight] / 2} {
    return south
  }
  return north
}

proc orientation_facing {master side} {
  if {[native_pin_side $master] eq $side} {
    return R0
  }
  return MX
}

# ---------------------------------------------------------------------
# Stack from the south edge
# ---------------------------------------------------------------------
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x          [$core xMin]
set y          [$core yMin]

proc next_row {y base row_height} {
  set rows [expr {int(ceil(double($y - $base) / $row_height))}]
  return [expr {$base + $rows * $row_height}]
}

# Each macro with the side that its pins face, or a space in um
set stack [list \
  [list $bank3 north] \
  $::env(VTX_BANK_BAND) \
  [list $bank2 south] \
  $::env(VTX_BACK_GAP) \
  [list $bank1 north] \
  $::env(VTX_BANK_BAND) \
  [list $bank0 south] \
  $::env(VTX_BACK_GAP) \
  [list $time_table north]]

foreach item $stack {
  if {[llength $item] == 1} {
    set y [next_row [expr {$y + [um $item]}] [$core yMin] $row_height]
    continue
  }
  lassign $item inst side
  set master [$inst getMaster]
  if {$x % $grid || $y % $grid} {
    utl::error FLW 903 "[$inst getName] would be off the manufacturing grid"
  }
  $inst setOrient [orientation_facing $master $side]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 904 [format "%-40s %-3s at (%.2f, %.2f), pins %s" [$inst getName] \
    [$inst getOrient] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $side]
  set y [expr {$y + [$master getHeight]}]
}

set logic_band [expr {double([$core yMax] - $y) / $dbu}]
if {$logic_band < $::env(VTX_LOGIC_BAND)} {
  utl::error FLW 905 "North logic band is $logic_band um, below $::env(VTX_LOGIC_BAND) um"
}
utl::info FLW 906 "North logic band $logic_band um"
