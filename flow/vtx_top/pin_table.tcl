# =====================================================================
# pin_table.tcl: every port shape of a top database
# =====================================================================

# A routed database, or a DEF of ports alone on the technology LEF
if {[file extension $::env(PIN_LAYOUT)] eq ".def"} {
  read_lef $::env(PIN_TECH_LEF)
  read_def $::env(PIN_LAYOUT)
} else {
  read_db $::env(PIN_LAYOUT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set out   [open $::env(PIN_TABLE) w]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

puts $out "die\t[um [$die xMin]]\t[um [$die yMin]]\t[um [$die xMax]]\t[um [$die yMax]]"

set shapes 0
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [join [list port [$bterm getName] $type [$bterm getIoType] \
        [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] "\t"]
      incr shapes
    }
  }
}
close $out

puts "pin_table: [llength [$block getBTerms]] ports, $shapes shapes, written to $::env(PIN_TABLE)"
