# =====================================================================
# handoff_sdc.tcl: one mode's constraints written out resolved
# =====================================================================

# The mode SDC sources the sign-off command's procedures, which pick the
# register nearest the clock's mean arrival as each port budget's
# reference. All corners are loaded together so that the choice holds
# at each of them, and write_sdc then names that register's clock pin,
# which leaves a file that any STA tool reads on its own.
set corners $::env(SDC_CORNERS)
define_corners {*}$corners

foreach corner $corners {
  foreach lib $::env(SDC_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

foreach netlist $::env(SDC_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SDC_DESIGN)

foreach corner $corners {
  read_spef -corner $corner $::env(SDC_SPEF_$corner)
}

set ::clock_tree_built 1
read_sdc $::env(SDC_MODE_FILE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SDC_OUT)

# Budgets with no reference register would stand on the ideal clock,
# which the block was not signed off with
set out  [open $::env(SDC_OUT) r]
set text [read $out]
close $out
if {[string first "-reference_pin" $text] < 0} {
  puts "handoff_sdc: no port budget names a reference register"
  exit 1
}
puts "handoff_sdc: $::env(SDC_DESIGN) mode [file rootname [file tail $::env(SDC_MODE_FILE)]], corners $corners, written to $::env(SDC_OUT)"
