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

# Routed database before the ECO
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

set ::clock_tree_built 1
source [file join $::env(VTX_TOP_SDC_DIR) flow.sdc]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# Items on the routed wires
# ---------------------------------------------------------------------
define_process_corner -ext_model_index 0 X

# sta::max_fanout_violation_count crashes here, so fanout items are
# counted from the report instead
proc eco_items {label spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef  $spef
  with_output_to_variable fanout_report {report_check_types -max_fanout -violators}
  set items [dict create \
    setup   [sta::worst_slack -max] \
    hold    [sta::worst_slack -min] \
    slew    [sta::max_slew_violation_count] \
    cap     [sta::max_capacitance_violation_count] \
    fanout  [regexp -all {VIOLATED} $fanout_report]]
  utl::info FLW 971 [format "%s: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance, %d fanout items" \
    $label {*}[dict values $items]]
  return $items
}

set before [eco_items "before the ECO" $::env(RESULTS_DIR)/5_2_route_pre_eco.spef]
if {[dict get $before setup] >= 0 && [dict get $before hold] >= 0 && [dict get $before slew] == 0
    && [dict get $before cap] == 0 && [dict get $before fanout] == 0} {
  utl::info FLW 972 "nothing to repair after routing"
  return
}

# Each net's pins with their places, to find the nets that change
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
# A repair that stops with an error leaves the database half changed,
# so the routed database of before the ECO then goes on unchanged.
proc eco_repair {block} {
  set pins_before [net_pins $block]
  global_route -start_incremental

  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.02 -repair_tns 100
  repair_timing -hold -hold_margin 0.02
  detailed_placement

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
  global_connect
}

if {[catch {eco_repair $block} message]} {
  utl::warn FLW 974 "ECO stopped ($message), so the routed database goes on unchanged"
  file copy -force $::env(RESULTS_DIR)/5_2_route_pre_eco.odb $::env(RESULTS_DIR)/5_2_route.odb
  exit 0
}

eco_items "after the ECO" $::env(RESULTS_DIR)/5_2_route_eco.spef
