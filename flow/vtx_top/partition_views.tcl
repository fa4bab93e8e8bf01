# =====================================================================
# partition_views.tcl: abstract and timing view of the partition
# =====================================================================

# One corner a session: with several corners loaded, write_timing_model
# gives every view the slow corner's clock to output, which hides hold
# misses at the top. The clock port gets no driving cell here, because
# the model would count that cell into every arc.
set corner $::env(VTX_VIEW_CORNER)
set out    $::env(VTX_VIEW_DIR)

foreach lib $::env(VTX_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VTX_PART_ODB)

set block [ord::get_db_block]
if {[$block getName] ne "vtx_part"} {
  error "$::env(VTX_PART_ODB) holds [$block getName], not vtx_part"
}

# ---------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/vtx_part.lef
}

# ---------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------
create_clock -name clk -period 8.333 [get_ports clk]

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# A database with a clock tree gives the model its insertion delay.
set tree_cells 0
foreach inst [$block getInsts] {
  if {[string match "clkbuf*" [$inst getName]] || [string match "clkload*" [$inst getName]]} {
    incr tree_cells
  }
}
if {$tree_cells > 0} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
puts "partition view at $corner: [llength [$block getInsts]] instances, $tree_cells clock tree cells"

write_timing_model -library_name vtx_part_$corner -cell_name vtx_part $out/vtx_part_$corner.lib
