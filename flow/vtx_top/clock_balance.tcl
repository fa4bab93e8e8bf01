# =====================================================================
# clock_balance.tcl: top registers against partition registers
# =====================================================================

# One corner a session, as sign-off times it. A partition's registers
# are taken at its clk pin's arrival plus the insertion delay that its
# timing view of the corner states, without derates on either side.
source $::env(VTX_TOP_FLOW)/clock_arrival.tcl

set corner $::env(VTX_BALANCE_CORNER)
set limit  0.150

foreach lib $::env(VTX_BALANCE_LIBS) {
  read_liberty $lib
}
read_db $::env(VTX_BALANCE_ODB)

# The flow's extraction is the nominal one, so the routed top's
# parasitics are read at the corner's capacitance, as sign-off reads
# them. With the nominal figures at slow, the check put the top of
# top-route-16 0.014 ns from the partitions, where flat timing found
# 0.032 ns on the means and 0.168 ns on the worst pair.
if {$::env(VTX_BALANCE_SPEF) ne ""} {
  source [file join $::env(VTX_TOP_FLOW) .. common corner_rc.tcl]
  read_spef [corner_spef $::env(VTX_BALANCE_SPEF) $corner [file rootname $::env(VTX_BALANCE_SPEF)]_$corner.spef]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set ::clock_tree_built 1
source $::env(VTX_BALANCE_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# ---------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------
set property  [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
set insertion [view_insertion $::env(VTX_BALANCE_VIEW)]
lassign [top_register_arrivals $property] top earliest latest

puts "corner $corner, database [file tail $::env(VTX_BALANCE_ODB)]"
puts [format "top registers      mean %.3f ns, earliest %.3f ns, latest %.3f ns" $top $earliest $latest]
puts [format "partition view     insertion delay %.3f ns" $insertion]
puts ""
puts [format "%-10s %10s %12s %12s" partition "clk pin" registers "top - part"]

set worst 0.0
dict for {name arrival} [partition_arrivals $property] {
  set registers  [expr {$arrival + $insertion}]
  set difference [expr {$top - $registers}]
  puts [format "%-10s %10.3f %12.3f %+12.3f" $name $arrival $registers $difference]
  set worst [expr {max($worst, abs($difference))}]
}

puts ""
if {$worst <= $limit} {
  puts [format "CLOCK BALANCE PASS at %s: %.3f ns at most, limit %.3f ns" $corner $worst $limit]
} else {
  puts [format "CLOCK BALANCE FAIL at %s: %.3f ns, limit %.3f ns" $corner $worst $limit]
}
