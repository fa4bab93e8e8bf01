# =====================================================================
# current_density.tcl: supply wires, vias and pins of one layout
# =====================================================================

read_db $::env(DENSITY_LAYOUT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(DENSITY_SHAPES) w]

proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

set counts {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]

  # Special wires and vias
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set cuts  0
        set layer ""
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getType] eq "CUT"} {
            incr cuts
            set layer [[$shape getTechLayer] getName]
          }
        }
        if {$cuts == 0} {
          error "via [$via getName] of $name has no cut"
        }
        puts $out "via $name $layer [box_um $box] $cuts"
        dict incr counts "$name vias"
      } else {
        puts $out "wire $name [[$box getTechLayer] getName] [box_um $box]"
        dict incr counts "$name wires"
      }
    }
  }

  # Supply pins of cells, macros and hardened blocks
  foreach iterm [$net getITerms] {
    set shape [expr {[[[$iterm getInst] getMaster] isBlock] ? "pin" : "cell"}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      puts $out "$shape $name [$layer getName] [box_um $rect]"
      dict incr counts "$name [expr {$shape eq "pin" ? "macro" : "cell"}] pins"
    }
  }

  # The level's own supply pins
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "pin $name [[$box getTechLayer] getName] [box_um $box]"
        dict incr counts "$name block pins"
      }
    }
  }
}
close $out

dict for {key count} $counts {
  puts "shapes $key: $count"
}
