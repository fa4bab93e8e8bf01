# =====================================================================
# views.tcl: abstract and timing view of the routed top
# =====================================================================

# One corner a session, so that the model's clock to output is that
# corner's.
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db   $::env(RESULTS_DIR)/6_final.odb
# The nominal extraction with the corner's capacitance, as sign-off
# reads it
source [file join $::env(VTX_ROOT) flow common corner_rc.tcl]
read_spef [corner_spef $::env(RESULTS_DIR)/6_final.spef $corner $out/vtx_top_$corner.spef]
read_sdc  [file join $::env(VTX_TOP_SDC_DIR) views.sdc]
set_propagated_clock [all_clocks]

report_clock_latency -clocks clk

# write_timing_model adds any source latency to the arcs. The model
# cannot see through the partitions' views, so its clock tree paths of
# clk are set afterwards from the flat block (clock_tree_view.py).
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vtx_top_$corner -cell_name vtx_top $out/vtx_top_$corner.model.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/vtx_top.lef
}
