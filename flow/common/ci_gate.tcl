# =====================================================================
# ci_gate.tcl: constraint, macro and supply gate after placement
# =====================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(GATE_ODB)

set failures 0

proc gate_fail {message} {
  puts "GATE FAIL: $message"
  incr ::failures
}

# Returns the warning lines of a captured log
proc warnings_in {text} {
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\[WARNING|^Warning|^\[ERROR|^Error} $line]} {
      lappend lines $line
    }
  }
  return $lines
}

# ---------------------------------------------------------------------
# One mode: unmatched objects and unconstrained endpoints
# ---------------------------------------------------------------------
# Each SDC is read in a session of its own, started below with
# GATE_SDC set, because OpenSTA keeps constraints until the design is
# read again.
if {[info exists ::env(GATE_SDC)]} {
  set sdc $::env(GATE_SDC)
  utl::teeStringBegin
  set status [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$status} {
    gate_fail "$sdc does not read: $message"
  }
  foreach line [warnings_in $log] {
    gate_fail "$sdc: $line"
  }

  # A spare flop's clock pin is tied low until an ECO puts it on the
  # tree, so an unclocked clock pin passes only when a tie cell drives it
  utl::teeStringBegin
  check_setup -verbose -no_clock
  set log [utl::teeStringEnd]
  set tied 0
  foreach line [split $log "\n"] {
    if {![regexp {^  (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set driver {}
    if {[llength $pin]} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ni {sg13g2_tielo sg13g2_tiehi}} {
      gate_fail "$sdc: check_setup: unclocked register pin $name"
    } else {
      incr tied
    }
  }
  puts "GATE NOTE: $tied register clock pins tied by a tie cell, as spare flops are"
  utl::teeStringBegin
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops -generated_clocks
  set log [utl::teeStringEnd]
  foreach line [warnings_in $log] {
    gate_fail "$sdc: check_setup: $line"
  }
  puts "GATE MODE CHECKED: $sdc"
  exit [expr {$failures > 0}]
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  gate_fail "no macros found"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    gate_fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    gate_fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    gate_fail "macro $name is off the manufacturing grid"
  }
  if {[lsearch -exact {R0 R180 MX MY} [$inst getOrient]] < 0} {
    gate_fail "macro $name has orientation [$inst getOrient]"
  }
}

foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      gate_fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# ---------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------
# Every supply pin of every instance is on a net, and every supply
# shape of a macro carries a via of the grid.
set supply_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} {
    lappend supply_nets $net
  }
}
if {[llength $supply_nets] == 0} {
  gate_fail "no supply nets"
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {POWER GROUND} [$iterm getSigType]] >= 0 && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        gate_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$unconnected > 10} {
  gate_fail "$unconnected supply pins are on no net"
}

proc grid_vias {net} {
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $vias
}

foreach net $supply_nets {
  set vias [grid_vias $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set outline [$inst getBBox]
    set nearby {}
    foreach via $vias {
      lassign $via x0 y0 x1 y1
      if {$x0 < [$outline xMax] && [$outline xMin] < $x1 && $y0 < [$outline yMax] && [$outline yMin] < $y1} {
        lappend nearby $via
      }
    }
    set bare 0
    set shapes [$iterm getGeometries]
    foreach shape $shapes {
      set shape [lindex $shape 1]
      set reached 0
      foreach via $nearby {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$shape xMax] && [$shape xMin] < $x1 && $y0 < [$shape yMax] && [$shape yMin] < $y1} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        incr bare
      }
    }
    if {$bare} {
      gate_fail "[$inst getName]/[[$iterm getMTerm] getName]: $bare of [llength $shapes] shapes reach no via of [$net getName]"
    }
  }

  # Cells are not yet on their rows after global placement, so only
  # the grid and the macros are held to connectivity here.
  utl::teeStringBegin
  set status [catch {check_power_grid -net [$net getName] -floorplanning} message]
  set log [utl::teeStringEnd]
  if {$status} {
    gate_fail "check_power_grid [$net getName]: $message"
  }
}

# ---------------------------------------------------------------------
# Constraints, one session per mode
# ---------------------------------------------------------------------
foreach sdc $::env(GATE_SDCS) {
  set ::env(GATE_SDC) $sdc
  set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads 1 \
                        [info script] 2>@1} output]
  foreach line [split $output "\n"] {
    if {[string match "GATE FAIL*" $line]} {
      puts $line
      incr failures
    }
  }
  if {![string match "*GATE MODE CHECKED*" $output]} {
    gate_fail "$sdc: check session ended without a verdict: [lindex [split $output \n] end]"
  } elseif {$status && ![string match "*GATE FAIL*" $output]} {
    gate_fail "$sdc: check session failed: [lindex [split $output \n] end]"
  }
}
unset ::env(GATE_SDC)

if {$failures} {
  puts "GATE FAILED: $failures problems in [file tail $::env(GATE_ODB)]"
  exit 1
}
puts "GATE PASSED: [file tail $::env(GATE_ODB)], [llength $macros] macros, [llength $::env(GATE_SDCS)] modes"
