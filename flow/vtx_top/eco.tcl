# =====================================================================
# eco.tcl: repair of the routed top on extracted parasitics
# =====================================================================

# Runs in the router's own session after detailed routing and antenna
# repair. A fresh session that read the routed database back could not
# route the repairs: the router read its own pin patches as diagonal
# wires (DRT-1010), and with those nets ripped up it started from
# 184,000 violations and did not close. Here the repairs are routed as
# the antenna diodes are.
set block [ord::get_db_block]

set ::clock_tree_built 1
source [file join $::env(VTX_TOP_SDC_DIR) flow.sdc]
set_propagated_clock [all_clocks]
source [file join $::env(VTX_ROOT) flow common corner_rc.tcl]

# ---------------------------------------------------------------------
# Timing on the routed wires
# ---------------------------------------------------------------------
# The extractor orders each wire it reads and drops the router's patch
# shapes, which left 10,000 minimum-area markers over the whole top. It
# therefore reads a saved copy in a session of its own, and this
# session reads its parasitics at each corner's capacitance, as the
# sign-off extracts them.
proc eco_timing {label stem} {
  orfs_write_db $stem.odb
  set ::env(VTX_ECO_ODB)  $stem.odb
  set ::env(VTX_ECO_SPEF) $stem.spef
  exec [info nameofexecutable] -no_init -exit [file join $::env(VTX_TOP_FLOW) eco_extract.tcl] >& $stem.extract.log
  foreach name $::env(CORNERS) {
    read_spef -corner $name [corner_spef $stem.spef $name ${stem}_$name.spef]
  }
  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  utl::info FLW 971 [format "%s: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance items" \
    $label $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return [list $setup $hold]
}

set setup_margin [expr {[info exists ::env(VTX_ECO_SETUP_MARGIN)] ? $::env(VTX_ECO_SETUP_MARGIN) : 0.03}]
lassign [eco_timing "before the ECO" $::env(RESULTS_DIR)/5_2_route_pre_eco] setup hold

# ---------------------------------------------------------------------
# Clock trim of the top's edge registers
# ---------------------------------------------------------------------
# Routing moves a few leaf groups of the top's edge registers up to
# 0.25 ns ahead of the partitions' edge registers, which the tree's
# estimate did not see (top-route-15). Each edge register early by more
# than VTX_ECO_TRIM_LIMIT at slow or fast gets the delay cell ahead of
# its clock pin that most lowers the larger of its two errors. The
# arrivals are read without derates on the routed wires, against each
# partition's clk pin plus its view's edge insertion delay.
source $::env(VTX_TOP_FLOW)/clock_arrival.tcl

proc trim_list {} {
  unset_timing_derate
  set insertion_slow [view_insertion $::env(VTX_PART_VIEW_DIR)/vtx_part_slow.lib]
  set insertion_fast [view_insertion $::env(VTX_PART_VIEW_DIR)/vtx_part_fast.lib]
  set pins_slow [dict values [partition_arrivals arrival_max_rise]]
  set pins_fast [dict values [partition_arrivals arrival_min_rise]]
  set target_slow [expr {[tcl::mathop::+ {*}$pins_slow] / [llength $pins_slow] + $insertion_slow}]
  set target_fast [expr {[tcl::mathop::+ {*}$pins_fast] / [llength $pins_fast] + $insertion_fast}]

  set names {}
  foreach name [top_edge_registers] {
    dict set names $name 1
  }
  set cells {
    sg13g2_buf_2         {0.143 0.057}
    sg13g2_dlygate4sd1_1 {0.215 0.087}
    sg13g2_dlygate4sd2_1 {0.292 0.124}
  }
  set trims {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![dict exists $names [$inst getName]]} {
      continue
    }
    set error_slow [expr {[get_property $pin arrival_max_rise] - $target_slow}]
    set error_fast [expr {[get_property $pin arrival_min_rise] - $target_fast}]
    set worst [expr {max(abs($error_slow), abs($error_fast))}]
    if {min($error_slow, $error_fast) > -$::env(VTX_ECO_TRIM_LIMIT)} {
      continue
    }
    set best ""
    dict for {master delay} $cells {
      lassign $delay slow fast
      set left [expr {max(abs($error_slow + $slow), abs($error_fast + $fast))}]
      if {$left < $worst - 0.02} {
        set best $master
        set worst $left
      }
    }
    if {$best ne ""} {
      lappend trims [list [get_full_name $pin] $best $error_slow $error_fast $worst]
    }
  }
  utl::info FLW 975 [format "clock trim target: %.3f ns slow, %.3f ns fast" $target_slow $target_fast]
  set ::clock_tree_built 1
  source [file join $::env(VTX_TOP_SDC_DIR) flow.sdc]
  set_propagated_clock [all_clocks]
  return $trims
}

proc apply_trims {trims} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach trim $trims {
    lassign $trim pin master error_slow error_fast left
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    lassign [$inst getLocation] x y
    set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkeco_trim -net_name clknet_eco_trim]
    [[[sta::sta_to_db_inst $cell] findITerm X] getNet] setSigType CLOCK
    utl::info FLW 976 [format "%s: %s, %+.3f ns slow, %+.3f ns fast, %.3f ns left" $pin $master \
      $error_slow $error_fast $left]
  }
}

set trims [trim_list]
utl::info FLW 977 "[llength $trims] edge registers to trim"
if {$setup >= $setup_margin && $hold >= 0 && [llength $trims] == 0} {
  utl::info FLW 972 "nothing to repair after routing"
  return
}
report_checks -path_delay max -group_path_count 3 -format end

# Each net's pins with their cells and places, to find the nets that change
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
# Only cells are resized and inputs swapped, so that the routed nets
# around them stay. Every other cell is locked while the resized ones
# are legalised, and unlocked afterwards. A repair that stops with an
# error leaves the database half changed, so the routed database of
# before the ECO then goes on unchanged.
proc eco_repair {block setup_margin hold trims} {
  set pins_before [net_pins $block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  apply_trims $trims
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_size_down -skip_last_gasp
  if {$hold < 0} {
    repair_timing -hold -hold_margin 0.02
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of the nets whose pins changed or moved are routed again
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
  utl::info FLW 973 "$changed nets changed by the ECO"

  global_route -end_incremental
  detailed_route {*}$::all_args
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$::all_args
  }
  global_connect
}

if {[catch {eco_repair $block $setup_margin $hold $trims} message]} {
  utl::warn FLW 974 "ECO stopped ($message), so the routed database goes on unchanged"
  file copy -force $::env(RESULTS_DIR)/5_2_route_pre_eco.odb $::env(RESULTS_DIR)/5_2_route.odb
  exit 0
}

eco_timing "after the ECO" $::env(RESULTS_DIR)/5_2_route_eco
report_checks -path_delay max -group_path_count 3 -format end
