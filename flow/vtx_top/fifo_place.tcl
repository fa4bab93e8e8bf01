# =====================================================================
# fifo_place.tcl: hit FIFO placed entry by entry
# =====================================================================

# Left to the placer, the FIFO lies bit by bit along the strip, so that
# every entry's clock gate drives registers over millimetres. Each
# entry's registers and their read-mux gates are put here in a tile of
# their own around the clock gate, and held FIRM while the rest is
# placed around them.
# fifo_release.tcl frees them after global placement. The tiles lie in
# two halves on either side of the stream pins, where the decoder's
# input register writes every entry and the spine's first stage takes
# the read word.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc env_default {name value} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $value
}

# ---------------------------------------------------------------------
# Entries by query
# ---------------------------------------------------------------------
# Synthesis keeps the generate scope in the names, with the brackets
# escaped: u_fifo.g_entry[E].entry[B] for register bit B of entry E and
# u_fifo.g_entry[E].u_gate.u_cell for its clock gate. Tie cells carry
# the register names too, so only sequential cells are taken.
set registers [dict create]
set gates     [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_fifo\.g_entry\[([0-9]+)\]\.entry\[([0-9]+)\]} $name -> entry bit]
      && [[$inst getMaster] isSequential]} {
    dict set registers $entry $bit $inst
  } elseif {[regexp {^u_fifo\.g_entry\[([0-9]+)\]\.u_gate\.u_cell$} $name -> entry]} {
    dict set gates $entry $inst
  }
}

set entries [lsort -integer [dict keys $gates]]
set width   [dict size [dict get $registers [lindex $entries 0]]]
if {[llength $entries] == 0 || [lsort -integer [dict keys $registers]] ne $entries} {
  utl::error FLW 981 "FIFO entries with a clock gate and entries with registers differ"
}
foreach entry $entries {
  if {[dict size [dict get $registers $entry]] != $width} {
    utl::error FLW 982 "FIFO entry $entry has [dict size [dict get $registers $entry]] registers, expected $width"
  }
}

# ---------------------------------------------------------------------
# Strip rows and stream pins
# ---------------------------------------------------------------------
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set rows [lmap pair $rows {lindex $pair 1}]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]

set stream_x {}
foreach bterm [$block getBTerms] {
  if {[string match {in_*} [$bterm getName]] || [string match {out_*} [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend stream_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set stream_west [tcl::mathfunc::min {*}$stream_x]
set stream_east [tcl::mathfunc::max {*}$stream_x]

# ---------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------
# An entry's tile holds its registers in slots of 54 sites, three
# across and eleven rows high, with the gate in the middle slot. Every
# bit takes the same slot in every tile, and the tiles of a half stand
# side by side in two tile rows, so that each bit's write and read nets
# run along two rows of the strip. With four tile rows of smaller tiles
# the same nets ran along four rows, and global routing had not cleared
# its overflow after 49 minutes. Each register's read-mux gate stands
# beside it in its slot. Left free, global placement pushed those gates
# out of the dense tiles to the ends of the FIFO, up to 200 um from
# their registers, and their nets then overflowed global routing there.
# Three rows are kept free between the tile rows. The lowest rows of
# the strip are left to the spine's second stage, the merge's peak
# registers and the partition clock trunks, which serve the partition
# pins below.
set slot_sites   [env_default VTX_FIFO_SLOT_SITES 54]
set tile_slots   [env_default VTX_FIFO_TILE_SLOTS 3]
set tile_rows    [env_default VTX_FIFO_TILE_ROWS 11]
set spacer_rows  3
set free_rows    3
set gap_margin   40.0

set slot_width   [expr {$slot_sites * $site_width}]
set tile_width   [expr {$tile_slots * $slot_width}]
set fifo_span    [env_default VTX_FIFO_SPAN 0]
set tile_pitch   [expr {$tile_rows + $spacer_rows}]
set middle_row   [expr {$tile_rows / 2}]
set middle_slot  [expr {$tile_slots / 2}]
set tile_stack   [expr {([llength $rows] - $free_rows + $spacer_rows) / $tile_pitch}]
set half_count   [expr {([llength $entries] + 1) / 2}]
set half_columns [expr {($half_count + $tile_stack - 1) / $tile_stack}]

if {$width > $tile_slots * $tile_rows - 1} {
  utl::error FLW 983 "$width registers do not fit a tile of [expr {$tile_slots * $tile_rows}] slots"
}

# Slots of the registers, bit by bit in the same place in every tile
set register_slots {}
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set slot 0} {$slot < $tile_slots} {incr slot} {
    if {$row != $middle_row || $slot != $middle_slot} {
      lappend register_slots [list $row $slot]
    }
  }
}

# The gap between the halves is centred under the stream pins, on whole
# sites from the first row's origin
set row_origin [[[lindex $rows 0] getBBox] xMin]
set gap_west   [expr {$stream_west - round($gap_margin * $dbu)}]
set gap_east   [expr {$stream_east + round($gap_margin * $dbu)}]
set gap_west   [expr {$row_origin + ($gap_west - $row_origin) / $site_width * $site_width}]
set gap_east   [expr {$row_origin + ($gap_east - $row_origin + $site_width - 1) / $site_width * $site_width}]

# Tile columns stand side by side, or spread evenly over VTX_FIFO_SPAN
# um on either side of the gap, so that other logic can stand between
# them
set column_pitch $tile_width
if {$fifo_span > 0 && $half_columns > 1} {
  set spread [expr {(round($fifo_span * $dbu) - $tile_width) / ($half_columns - 1)}]
  set spread [expr {$spread / $site_width * $site_width}]
  if {$spread > $column_pitch} {
    set column_pitch $spread
  }
}

proc place_fixed {inst row x} {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# Each cell stands two sites inside its slot, clear of the detailed
# placer's padding
proc slot_x {slot_west site_width} {
  return [expr {$slot_west + 2 * $site_width}]
}

# The register's only load is its gate of the read mux, an AND-OR gate
# that some pairs of entries share. It is taken only once.
proc read_gate {register} {
  set loads {}
  foreach iterm [[[$register findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getPlacementStatus] eq "FIRM"} {
    return NULL
  }
  return [lindex $loads 0]
}

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
# Entries fill each half from the gap outwards, a column of tiles at a
# time from the lower tile row up.
set index      0
set read_gates 0
foreach entry $entries {
  set half     [expr {$index / $half_count}]
  set position [expr {$index % $half_count}]
  set column   [expr {$position / $tile_stack}]
  set stack    [expr {$position % $tile_stack}]
  if {$half == 0} {
    set tile_west [expr {$gap_west - $column * $column_pitch - $tile_width}]
  } else {
    set tile_west [expr {$gap_east + $column * $column_pitch}]
  }
  set first_row [expr {$free_rows + $stack * $tile_pitch}]

  set bits [lsort -integer [dict keys [dict get $registers $entry]]]
  foreach bit $bits slot [lrange $register_slots 0 [llength $bits]-1] {
    lassign $slot row column_slot
    set inst [dict get $registers $entry $bit]
    set row  [lindex $rows [expr {$first_row + $row}]]
    set x    [slot_x [expr {$tile_west + $column_slot * $slot_width}] $site_width]
    place_fixed $inst $row $x

    set gate [read_gate $inst]
    if {$gate ne "NULL"} {
      place_fixed $gate $row [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
      incr read_gates
    }
  }

  set gate [dict get $gates $entry]
  place_fixed $gate [lindex $rows [expr {$first_row + $middle_row}]] \
    [slot_x [expr {$tile_west + $middle_slot * $slot_width}] $site_width]
  incr index
}

set fifo_west [expr {($gap_west - ($half_columns - 1) * $column_pitch - $tile_width) / double($dbu)}]
set fifo_east [expr {($gap_east + ($half_columns - 1) * $column_pitch + $tile_width) / double($dbu)}]
utl::info FLW 984 [format "FIFO: %d entries of %d registers in tiles of %.2f x %.2f um, %d high, from x = %.1f to %.1f um with a gap from %.1f to %.1f um" \
  [llength $entries] $width [expr {$tile_width / double($dbu)}] [expr {$tile_rows * $row_height / double($dbu)}] \
  $tile_stack $fifo_west $fifo_east [expr {$gap_west / double($dbu)}] [expr {$gap_east / double($dbu)}]]
utl::info FLW 986 "$read_gates read-mux gates placed beside their registers"
