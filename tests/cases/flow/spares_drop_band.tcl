# =====================================================================
# spares_drop_band.tcl: partition copy without one band's spares
# =====================================================================

read_db $::env(SPARES_CASE_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Band between the macros
# ---------------------------------------------------------------------
# The tallest gap between two macros stacked over each other, the
# lowest of equal ones, across the x extent that both share
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macros [lsort -integer -index 1 $macros]

set band {}
set tallest 0
foreach lower [lrange $macros 0 end-1] upper [lrange $macros 1 end] {
  set x0 [expr {max([lindex $lower 0], [lindex $upper 0])}]
  set x1 [expr {min([lindex $lower 2], [lindex $upper 2])}]
  set gap [expr {[lindex $upper 1] - [lindex $lower 3]}]
  if {$x1 > $x0 && $gap > $tallest} {
    set tallest $gap
    set band [list $x0 [lindex $lower 3] $x1 [lindex $upper 1]]
  }
}
if {$band eq ""} {
  utl::error FLW 970 "no band between two stacked macros"
}
lassign $band x0 y0 x1 y1

# ---------------------------------------------------------------------
# Groups whose centre lies in the band
# ---------------------------------------------------------------------
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d\d)_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    dict lappend groups $group [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}

set dropped {}
dict for {group cells} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]] / [llength $cells]}]
  set y [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 2}]] / [llength $cells]}]
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    continue
  }
  lappend dropped $group

  # Flags first, since odb refuses to disconnect a dont_touch cell or net
  set nets {}
  foreach cell $cells {
    set inst [lindex $cell 0]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_${group}_low* [$net getName]]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    $net setDoNotTouch 0
  }
  foreach cell $cells {
    [lindex $cell 0] setDoNotTouch 0
    odb::dbInst_destroy [lindex $cell 0]
  }
  dict for {name net} $nets {
    odb::dbNet_destroy $net
  }
}
if {[llength $dropped] == 0} {
  utl::error FLW 971 "no spare group in the band"
}
utl::info FLW 972 [format "spare groups %s dropped from the band (%.1f, %.1f) to (%.1f, %.1f) um" [join $dropped {, }] \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]

write_db $::env(SPARES_CASE_OUT)
