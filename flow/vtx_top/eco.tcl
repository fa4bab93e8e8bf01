# =====================================================================
# eco.tcl: repair of the routed top on extracted parasitics
# =====================================================================

# Reads the routed top of the base variant and writes the ECO variant's
# 6_1_fill.odb, from which the flow's own final report and GDS steps
# run. Where nothing is left to repair the database passes unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
source [file join $::env(VTX_TOP_SDC_DIR) flow.sdc]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# Items on the routed wires
# ---------------------------------------------------------------------
define_process_corner -ext_model_index 0 X

# sta::max_fanout_violation_count crashes here, so fanout items are
# counted from the report instead
proc eco_items {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  read_spef  $::env(RESULTS_DIR)/5_4_eco.spef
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

set before [eco_items "before the ECO"]
set clean [expr {[dict get $before setup] >= 0 && [dict get $before hold] >= 0
  && [dict get $before slew] == 0 && [dict get $before cap] == 0 && [dict get $before fanout] == 0}]

if {!$clean} {
  set block [ord::get_db_block]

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

  # -------------------------------------------------------------------
  # Repair
  # -------------------------------------------------------------------
  remove_fillers
  set pins_before [net_pins $block]
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental

  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.02 -repair_tns 100
  repair_timing -hold -hold_margin 0.02
  detailed_placement

  # Wires of the nets whose pins changed or moved are routed again, and
  # so are those of every net on a top port or a partition pin, because
  # the router reads its own patches at those pins back as diagonal
  # wires (DRT-1010) and stops.
  set edge_nets {}
  foreach net [$block getNets] {
    set at_edge [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set at_edge 1
      }
    }
    if {$at_edge && ![$net isSpecial]} {
      dict set edge_nets [$net getName] 1
    }
  }
  set changed 0
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins
        || [dict exists $edge_nets $name]} {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  utl::info FLW 972 "$changed nets routed again, [dict size $edge_nets] of them at a port or partition pin"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  set after [eco_items "after the ECO"]
}

orfs_write_db  $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
