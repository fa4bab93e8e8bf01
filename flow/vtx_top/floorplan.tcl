# =====================================================================
# floorplan.tcl: partitions in a row below the logic strip
# =====================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---------------------------------------------------------------------
# Partitions by query, west to east in name order
# ---------------------------------------------------------------------
set partition_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vtx_part"} {
    lappend partition_names [$inst getName]
  }
}
set partition_names [lsort -dictionary $partition_names]
if {[llength $partition_names] != $::env(PART_COUNT)} {
  error "found [llength $partition_names] vtx_part instances, expected $::env(PART_COUNT)"
}

set master       [[$block findInst [lindex $partition_names 0]] getMaster]
set part_width   [expr {[$master getWidth] / double($dbu)}]
set part_height  [expr {[$master getHeight] / double($dbu)}]

# ---------------------------------------------------------------------
# Positions
# ---------------------------------------------------------------------
# The partition pitch is rounded down to 3.36 um, a common multiple of
# the site and of the Metal2 and Metal4 tracks, so that every copy keeps
# its pins on the top's tracks and no channel grows past PART_CHANNEL.
set grid        3.36
set pitch       [expr {floor(($part_width + $::env(PART_CHANNEL)) / $grid) * $grid}]
set channel     [expr {$pitch - $part_width}]
set row_width   [expr {$::env(PART_COUNT) * $pitch - $channel}]
set die_width   [expr {[$die dx] / double($dbu)}]
set west        [expr {round(($die_width - $row_width) / 2.0 / $grid) * $grid}]
set part_top    $::env(PART_TOP)
set part_bottom [expr {$part_top - $part_height}]

set index 0
foreach name $partition_names {
  set x [expr {$west + $index * $pitch}]
  place_macro -macro_name $name -location [list $x $part_bottom] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus LOCKED
  puts [format "%-8s R0 at (%9.3f, %8.3f) size %.3f x %.3f" $name $x $part_bottom $part_width $part_height]
  incr index
}
puts [format "partition channel %.3f um, south margin %.3f um, strip %.3f um" \
  $channel $part_bottom [expr {[$die yMax] / double($dbu) - $part_top}]]

# ---------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------
# Everything south of the strip that is not a partition is a hard
# placement blockage: the south margin, the two side margins and the
# channels between partitions.
proc keep_out {block dbu x1 y1 x2 y2} {
  odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

keep_out $block $dbu 0 0 $die_width $part_bottom
keep_out $block $dbu 0 $part_bottom $west $part_top
for {set index 1} {$index < $::env(PART_COUNT)} {incr index} {
  set x [expr {$west + $index * $pitch}]
  keep_out $block $dbu [expr {$x - $channel}] $part_bottom $x $part_top
}
keep_out $block $dbu [expr {$west + $row_width}] $part_bottom $die_width $part_top
