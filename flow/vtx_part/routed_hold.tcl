# =====================================================================
# routed_hold.tcl: hold repair of the routed partition
# =====================================================================

set stage_start [clock seconds]

# ---------------------------------------------------------------------
# Antenna margin
# ---------------------------------------------------------------------
source [file join $::env(VTX_ROOT) flow vtx_part antenna_margin.tcl]

set block [ord::get_db_block]
source [file join $::env(VTX_ROOT) flow vtx_part routed_timing.tcl]
# The enable-net procedures come with the global-route hook, which the
# macro diodes ahead of routing have sourced already
if {[info commands enable_nets] eq ""} {
  source [file join $::env(VTX_ROOT) flow vtx_part gate_enables.tcl]
}

# ---------------------------------------------------------------------
# Timing on the routed wires
# ---------------------------------------------------------------------
# The extractor drops the router's patch shapes from any database it
# reads, so a saved copy is extracted in a session of its own.
proc routed_timing {label stem} {
  orfs_write_db $stem.odb
  set ::env(VTX_ECO_ODB)  $stem.odb
  set ::env(VTX_ECO_SPEF) $stem.spef
  exec [info nameofexecutable] -no_init -exit \
    [file join $::env(VTX_ROOT) flow common eco_extract.tcl] >& $stem.extract.log
  return [corner_slacks $label $stem]
}

proc worst_hold {slacks} {
  return [tcl::mathfunc::min {*}[lmap {corner pair} $slacks {lindex $pair 1}]]
}

set hold_margin  $::env(VTX_ROUTED_HOLD_MARGIN)
set setup_margin $::env(VTX_ROUTED_SETUP_MARGIN)
set hold_target  $::env(VTX_ROUTED_HOLD_TARGET)

set before [routed_timing "before hold repair" $::env(RESULTS_DIR)/5_2_route_pre_hold]
if {[worst_hold $before] >= $hold_margin} {
  utl::info FLW 1104 "hold met with margin on the routed wires, nothing to repair"
  return
}
report_checks -path_delay min -group_path_count 5 -format end

# ---------------------------------------------------------------------
# Routed state
# ---------------------------------------------------------------------
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set pins_before [net_pins $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# ---------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------
# The nets into the clock gates' enables are held, as at global route,
# so that no delay lands on the gates' setup paths.
global_route -start_incremental

set held {}
dict for {name net} [enable_nets $block] {
  if {![drives_gate $net]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
foreach net $held {
  $net setDoNotTouch 0
}

# ---------------------------------------------------------------------
# Legalisation
# ---------------------------------------------------------------------
# Unchanged cells are locked, so that only the new cells move
set locked {}
set added [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict incr added [[$inst getMaster] getName]
  } elseif {[dict get $cells_before $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {master count} $added {
  utl::info FLW 1105 "$count $master added"
}

# ---------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------
set changed 0
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
utl::info FLW 1106 "$changed nets changed by hold repair"

global_route -end_incremental
detailed_route {*}$::all_args
if {[repair_antennas -ratio_margin 10]} {
  detailed_route {*}$::all_args
}
global_connect

# ---------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------
set after [routed_timing "after hold repair" $::env(RESULTS_DIR)/5_2_route_hold]
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 3 -format end
dict for {corner pair} $after {
  lassign $pair setup hold
  if {$hold < $hold_target} {
    utl::warn FLW 1107 [format "hold at %s is %.3f ns after repair, under %.3f ns" $corner $hold $hold_target]
  }
}
utl::info FLW 1108 [format "hold stage took %d s" [expr {[clock seconds] - $stage_start}]]
