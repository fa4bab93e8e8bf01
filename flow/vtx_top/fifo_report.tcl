# =====================================================================
# fifo_report.tcl: FIFO clock and enable figures, one corner
# =====================================================================

# Parasitics are estimated from placement, so that the figures can be
# read on the tree's database before routing.
foreach lib $::env(VTX_FIFO_LIBS) {
  read_liberty $lib
}
read_db $::env(VTX_FIFO_ODB)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set ::clock_tree_built 1
source $::env(VTX_FIFO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "database [file tail $::env(VTX_FIFO_ODB)], corner $::env(VTX_FIFO_CORNER)"

# ---------------------------------------------------------------------
# Clock buffers
# ---------------------------------------------------------------------
set buffers 0
set fifo_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_trunk_* $name]} {
    continue
  }
  incr buffers
  set net [[$inst findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {[string match {u_fifo.g_entry*} [[$iterm getInst] getName]]} {
      incr fifo_buffers
      break
    }
  }
}
puts "clock buffers $buffers, driving FIFO entry pins $fifo_buffers"

# ---------------------------------------------------------------------
# Clock slew at the entry registers
# ---------------------------------------------------------------------
# Netlist names keep the escaped brackets of the RTL's generate scopes
set limit 0.150
set pins  0
set over  0
set worst 0.0
set entry_cells {}
foreach cell [get_cells -hierarchical {u_fifo.g_entry*}] {
  if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
    lappend entry_cells $cell
    set slew  [get_property [get_pins -of_objects $cell -filter "name == CLK"] slew_max]
    set worst [expr {max($worst, $slew)}]
    incr pins
    if {$slew > $limit} {
      incr over
    }
  }
}
puts [format "entry register clock pins %d, worst slew %.3f ns, %d over %.3f ns" $pins $worst $over $limit]

# Span of each entry's registers, the length its clock tree must cover
set boxes {}
foreach cell $entry_cells {
  set name [string map {\\ {}} [get_full_name $cell]]
  regexp {g_entry\[([0-9]+)\]} $name -> entry
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  if {[dict exists $boxes $entry]} {
    lassign [dict get $boxes $entry] x0 y0 x1 y1
    dict set boxes $entry [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  } else {
    dict set boxes $entry [list $x $y $x $y]
  }
}
set spans [lmap {entry box} $boxes {
  lassign $box x0 y0 x1 y1
  expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}
}]
puts [format "entry register spans, x plus y: mean %.1f um, largest %.1f um" \
  [expr {[tcl::mathop::+ {*}$spans] / [llength $spans]}] [tcl::mathfunc::max {*}$spans]]

# ---------------------------------------------------------------------
# Clock-gate enables
# ---------------------------------------------------------------------
set gates [get_pins -hierarchical {u_fifo.g_entry*.u_gate.u_cell/GATE}]
set worst_gate ""
set worst_slack 1e9
foreach pin $gates {
  set slack [get_property $pin slack_max]
  if {$slack < $worst_slack} {
    set worst_slack $slack
    set worst_gate [get_full_name $pin]
  }
}
puts [format "clock-gate enables %d, worst setup slack %.3f ns at %s" [llength $gates] $worst_slack $worst_gate]
report_checks -path_delay max -to [get_pins $worst_gate] -fields {fanout cap slew} -digits 3
report_wns
report_tns
