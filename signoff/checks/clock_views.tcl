# =====================================================================
# clock_views.tcl: clk latency of both levels timed flat
# =====================================================================

set corner   $::env(VIEWS_CORNER)
set spef_dir $::env(VIEWS_SPEF_DIR)

puts "clock latency, corner $corner"
puts "top netlist       $::env(VIEWS_TOP_NETLIST)"
puts "partition netlist $::env(VIEWS_PART_NETLIST)"
puts "parasitics        $spef_dir"
puts "constraints       $::env(VIEWS_SDC)"

# ---------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
if {[llength [get_lib_cells -quiet */vtx_part]] > 0} {
  puts "CHECK FAIL clock_views $corner: a Liberty view of vtx_part is loaded"
  exit 1
}
read_verilog $::env(VIEWS_PART_NETLIST)
read_verilog $::env(VIEWS_TOP_NETLIST)
link_design vtx_top

foreach instance $::env(VIEWS_PARTITIONS) {
  set cells [get_cells -quiet $instance]
  if {[llength $cells] == 0 || ![get_property $cells is_hierarchical]} {
    puts "CHECK FAIL clock_views $corner: $instance is not linked to the partition netlist"
    exit 1
  }
}

read_spef $spef_dir/top.spef
read_spef $spef_dir/boundary.spef
foreach instance $::env(VIEWS_PARTITIONS) {
  read_spef -path $instance $spef_dir/$instance.spef
}

# ---------------------------------------------------------------------
# Latency
# ---------------------------------------------------------------------
# The views' own clocks, so that clk has no driving cell. A Liberty
# clock tree path carries no derate, so none is applied here.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

puts "clock pins on clk: [llength [all_registers -clock clk -clock_pins]]"
report_clock_latency -clocks clk -digits 5
