# =====================================================================
# views.tcl: abstract and timing view of the routed partition
# =====================================================================

# The session loads one corner alone, so that the model's clock to
# output is that corner's.
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db   $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc  [file join $::env(VTX_PART_SDC_DIR) views.sdc]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# Clock insertion delay
# ---------------------------------------------------------------------
report_clock_latency -clocks clk
report_clock_skew -setup
report_clock_skew -hold

# Registers alone, since the macros and clock gates are clocked early
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory] || [string match *slgcp* [get_property $cell ref_name]]} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
utl::info FLW 961 [format "Insertion delay at %s over %d registers: mean %.3f ns, min %.3f, max %.3f" \
  $corner [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------
# write_timing_model adds any source latency to the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vtx_part_$corner -cell_name vtx_part $out/vtx_part_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/vtx_part.lef
}
