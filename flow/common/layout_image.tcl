# =====================================================================
# layout_image.tcl: small layout picture of a placed database
# =====================================================================

# The shapes are listed here and drawn by KLayout, because OpenROAD's
# own image writer fails without a display.

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set shapes [file rootname $::env(IMAGE_PNG)].shapes

proc put_box {file kind box} {
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set file [open $shapes w]
put_box $file die [$block getDieArea]

# Cells by the unit they belong to, with bank and lane numbers dropped
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    put_box $file macro [$inst getBBox]
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set unit [lindex [split $name /] 0]
  if {$unit eq $name} {
    set unit top
  }
  regsub -all {\[[0-9]+\]} $unit {} unit
  put_box $file cell:$unit [$inst getBBox]
}

foreach blockage [$block getBlockages] {
  put_box $file blockage [$blockage getBBox]
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] eq "SIGNAL"} {
        put_box $file pin $box
      } elseif {$layer eq "TopMetal1"} {
        put_box $file supply $box
      }
    }
  }
}
close $file

exec klayout -zz -r [file join [file dirname [info script]] layout_image.py] \
  -rd shapes=$shapes -rd png=$::env(IMAGE_PNG) 2>@1
puts "Layout picture written to $::env(IMAGE_PNG)"
