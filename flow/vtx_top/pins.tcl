# =====================================================================
# pins.tcl: north-edge interface and west-edge test pins
# =====================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]

# ---------------------------------------------------------------------
# North edge
# ---------------------------------------------------------------------
# The event builder's order, west to east, centred on the edge. clk and
# rst_n sit in the middle of the list, so the clock root and the reset
# synchronizer are equally far from all four partitions.
set north_pins {}
set order [open $::env(VTX_NORTH_PINS) r]
while {[gets $order line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend north_pins $line
}
close $order

set north_pitch 3.36
set first_x [expr {$die_x / 2.0 - ([llength $north_pins] - 1) * $north_pitch / 2.0}]
set first_x [expr {round($first_x / 0.48) * 0.48}]

set index 0
foreach name $north_pins {
  if {[$block findBTerm $name] eq "NULL"} {
    error "north pin $name is not a port of [$block getName]"
  }
  place_pin -pin_name $name -layer Metal2 -pin_size {0.3 1.0} \
    -location [list [expr {$first_x + $index * $north_pitch}] $die_y] -force_to_die_boundary
  incr index
}

# ---------------------------------------------------------------------
# West edge
# ---------------------------------------------------------------------
# Test pins north to south in the strip, TAP pins first, beside the TAP
# at the west end of the strip.
set west_pins {tck trst_n tms tdi tdo test_mode scan_en}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set west_pitch 3.78
set strip_middle [expr {($::env(PART_TOP) + $die_y) / 2.0}]
set first_y [expr {$strip_middle + ([llength $west_pins] - 1) * $west_pitch / 2.0}]
set first_y [expr {round($first_y / 0.42) * 0.42}]

set index 0
foreach name $west_pins {
  if {[$block findBTerm $name] eq "NULL"} {
    error "west pin $name is not a port of [$block getName]"
  }
  place_pin -pin_name $name -layer Metal3 -pin_size {1.0 0.3} \
    -location [list 0 [expr {$first_y - $index * $west_pitch}]] -force_to_die_boundary
  incr index
}

# ---------------------------------------------------------------------
# Every signal port placed
# ---------------------------------------------------------------------
set placed [concat $north_pins $west_pins]
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type ne "POWER" && $type ne "GROUND" && [lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place in the pin order"
  }
}
