# =====================================================================
# post_cts.tcl: partition trunks, top clock delay and repair
# =====================================================================

source $::env(VTX_TOP_FLOW)/clock_arrival.tcl

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm clk] getNet]

# ---------------------------------------------------------------------
# Clock pin slew and the spread of the top's registers
# ---------------------------------------------------------------------
# Before the trunks exist, so that the walk from the port meets only the
# top's own tree. Arrivals without derates, as the views state theirs.
source $::env(VTX_TOP_FLOW)/clock_trim.tcl
unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The tree builder's double-spacing rules on its root nets made the
# incremental routes of repair at global route stop on congestion in the
# FIFO band (GRT-0232). They come off; the trunks get their own rule.
set cleared 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match CTS_NDR* [$rule getName]]} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 987 "non-default rules taken off $cleared clock nets"

if {$::env(VTX_CLOCK_MAX_WIRE) > 0} {
  repair_clock_nets -max_wire_length $::env(VTX_CLOCK_MAX_WIRE)
  estimate_parasitics -placement
}
set slew_buffers [clock_slew_fix $::env(VTX_CLOCK_SLEW_LIMIT) $::env(VTX_CLOCK_SLEW_BUFFER) 3]
set trim_cells   [clock_trim $::env(VTX_TRIM_QUANTILE) $::env(VTX_TRIM_TOLERANCE) $::env(VTX_TRIM_SINK_TOLERANCE) 5]
utl::info FLW 986 "clock tree: $slew_buffers slew buffers, $trim_cells delay cells to even it out"

# The roots of the top's own tree, the only loads of the port net now
set top_roots [lmap iterm [$root_net getITerms] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]

# ---------------------------------------------------------------------
# Partition trunks
# ---------------------------------------------------------------------
# One buffered tree from the port to the four clk pins, along the
# lowest row of the strip just above the partitions' pins. The root sits
# midway between the branch points, each branch point midway between
# its two pins, so every pin is reached through the same number of
# buffers and the same length of wire.
set lowest_row [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]] 0]
set ::trunk_y [expr {$lowest_row / double($dbu)}]
set ::trunk_step $::env(VTX_TRUNK_STEP)
set ::trunk_master [[ord::get_db] findMaster $::env(VTX_TRUNK_BUFFER)]
set ::trunk_nets   [list $root_net]

proc add_trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block $::trunk_master clkbuf_trunk_$name]
  set net   [odb::dbNet_create $block clknet_trunk_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets $net
  return $net
}

# Buffers evenly spaced from one x to another, at most trunk_step apart
proc add_trunk_run {name input from to} {
  set count [expr {max(1, int(ceil(abs($to - $from) / $::trunk_step)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set x   [expr {$from + ($to - $from) * $i / double($count)}]
    set net [add_trunk_buffer ${name}_$i $x $::trunk_y $net]
  }
  return $net
}

set pins {}
foreach iterm $::partition_clock_pins {
  set box [$iterm getBBox]
  lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $iterm]
}
set pins [lsort -real -index 0 $pins]
lassign [lmap pin $pins {lindex $pin 0}] x0 x1 x2 x3

set west   [expr {($x0 + $x1) / 2.0}]
set east   [expr {($x2 + $x3) / 2.0}]
set middle [expr {($west + $east) / 2.0}]

set root_out [add_trunk_buffer root $middle $::trunk_y $root_net]
set west_out [add_trunk_run west $root_out $middle $west]
set east_out [add_trunk_run east $root_out $middle $east]

foreach pin $pins branch [list $west_out $west_out $east_out $east_out] from [list $west $west $east $east] {
  lassign $pin x iterm
  set name [[$iterm getInst] getName]
  set leg [add_trunk_run $name $branch $from $x]
  $iterm connect $leg
}
utl::info FLW 954 [format "partition trunks: root at %.1f um, branches at %.1f and %.1f um, %d nets" \
  $middle $west $east [llength $::trunk_nets]]

detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Trunk wiring rule
# ---------------------------------------------------------------------
# Double width against electromigration of the trunk's average current,
# and double spacing against coupling, from the port to each partition
# pin, last stubs included. The rule goes on before the delay is set, so
# that the delay is measured on the trunk as it will be routed.
create_ndr -name clock_trunk -spacing *2 -width *2
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Delay between the top registers and the partition pins
# ---------------------------------------------------------------------
# Every partition register runs the partition's insertion delay behind
# its clk pin, so the top's registers must be clocked that much later
# than the pins. Arrivals are compared without derates, as the views
# state them. The partition's tree scales by 2.2 between the slow and
# the fast corner and the top's cells by 2.3 to 2.7, so no delay meets
# both corners: each step adds the delay cell, ahead of the top's tree
# or of the trunk, that most lowers the larger of the two errors, and
# measures it where it stands.
unset_timing_derate
set_propagated_clock [all_clocks]

set ::insertion_slow [view_insertion $::env(VTX_PART_VIEW_DIR)/vtx_part_slow.lib]
set ::insertion_fast [view_insertion $::env(VTX_PART_VIEW_DIR)/vtx_part_fast.lib]

# Estimates from placement against the routed top of top-route-7, read
# with its extraction at each corner's capacitance: the trunk, whose
# double-width rule the estimate does not see, reached the pins 13%
# sooner (0.857 against 0.988 ns at slow, 0.355 against 0.411 at fast),
# and the top's registers 3% sooner. Both are scaled by those figures.
proc balance_error {property insertion} {
  set arrivals [dict values [partition_arrivals $property]]
  set pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] * $::env(VTX_TRUNK_ESTIMATE_SCALE)}]
  set top_mean [expr {[lindex [top_register_arrivals $property] 0] * $::env(VTX_TOP_ESTIMATE_SCALE)}]
  return [expr {$top_mean - $pin_mean - $insertion}]
}

proc balance_errors {} {
  return [list [balance_error arrival_max_rise $::insertion_slow] [balance_error arrival_min_rise $::insertion_fast]]
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set chain_x  [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set chain_y  [expr {[$port_box yMin] / double($dbu) - 10.0}]
set trunk_root [list clkbuf_trunk_root/A]

# The delay cells are weak, and one that drove the top's two roots
# directly came out with 0.66 ns of slew at the slow corner. They go
# ahead of a buffer that drives the roots.
set top_buffer [insert_buffer -buffer_cell $::env(VTX_CLOCK_ROOT_BUFFER) -load_pins [get_pins $top_roots] \
  -location [list $chain_x $chain_y] -buffer_name clkbuf_top_root -net_name clknet_top_root]
[[[sta::sta_to_db_inst $top_buffer] findITerm X] getNet] setSigType CLOCK
set top_roots [list [get_full_name $top_buffer]/A]
set top_cells   0
set trunk_cells 0

# Delay at slow and fast in ns, first guesses until measured in place
set balance_delays {
  sg13g2_buf_2         {0.16 0.064}
  sg13g2_dlygate4sd1_1 {0.23 0.092}
  sg13g2_dlygate4sd3_1 {0.85 0.40}
}

for {set step 0} {$step < 20} {incr step} {
  lassign [balance_errors] error_slow error_fast
  set worst [expr {max(abs($error_slow), abs($error_fast))}]
  set best {}
  set best_worst $worst
  dict for {master delay} $balance_delays {
    lassign $delay slow fast
    foreach side {top trunk} sign {1 -1} {
      set left [expr {max(abs($error_slow + $sign * $slow), abs($error_fast + $sign * $fast))}]
      if {$left < $best_worst - 0.01} {
        set best [list $master $side]
        set best_worst $left
      }
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best master side
  if {$side eq "top"} {
    set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $top_roots] \
      -location [list $chain_x $chain_y] -buffer_name clkdly_top -net_name clknet_dly_top]
    incr top_cells
  } else {
    set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $trunk_root] \
      -location [list $middle $::trunk_y] -buffer_name clkdly_trunk -net_name clknet_dly_trunk]
    set net [[[sta::sta_to_db_inst $cell] findITerm X] getNet]
    lappend ::trunk_nets $net
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_cells
  }
  [[[sta::sta_to_db_inst $cell] findITerm X] getNet] setSigType CLOCK
  estimate_parasitics -placement
  set name [get_full_name $cell]
  dict set balance_delays $master [list \
    [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}] \
    [expr {[get_property [get_pins $name/X] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]]
}

detailed_placement
estimate_parasitics -placement

set error_slow [balance_error arrival_max_rise $::insertion_slow]
set error_fast [balance_error arrival_min_rise $::insertion_fast]
utl::info FLW 955 [format "clock delay: %d cells before the top tree, %d before the trunk" $top_cells $trunk_cells]
utl::info FLW 956 [format "top registers against partition registers: %+.3f ns slow, %+.3f ns fast" \
  $error_slow $error_fast]
foreach property {arrival_max_rise arrival_min_rise} insertion [list $::insertion_slow $::insertion_fast] {
  dict for {name arrival} [partition_arrivals $property] {
    utl::info FLW 957 [format "%s/clk %s %.3f ns, partition registers %.3f ns" $name $property $arrival \
      [expr {$arrival + $insertion}]]
  }
  utl::info FLW 957 [format "top registers %s %.3f ns" $property [lindex [top_register_arrivals $property] 0]]
}

# ---------------------------------------------------------------------
# Clock fanout
# ---------------------------------------------------------------------
# Liberty's fanout limit of 8 binds clock nets too, and the tree builder
# left the tck root driving 16 sinks. Any clock net over the limit gets
# its loads split by x into groups of eight, each behind a copy of the
# net's driver, so that every sink keeps the same depth.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {$driver eq "NULL" || [llength $loads] <= 8 || [llength [$net getBTerms]] > 0
      || [[[$driver getInst] getMaster] findMTerm A] eq "NULL"} {
    continue
  }
  set loads  [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size   [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($dbu)}]
    set inst [odb::dbInst_create $block [[$driver getInst] getMaster] clkbuf_split_[$net getId]_$first]
    set part [odb::dbNet_create $block clknet_split_[$net getId]_$first]
    $part setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $part
    foreach load $group {
      [lindex $load 2] connect $part
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 959 "[$net getName]: [llength $loads] loads split over $groups buffers"
  incr split
}
if {$split} {
  detailed_placement
  estimate_parasitics -placement
}

global_connect

# ---------------------------------------------------------------------
# Constraints against the tree
# ---------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers,
# which exists only now. The SDC is read again with the tree flag set,
# before any timing repair.
set ::clock_tree_built 1
source [file join $::env(VTX_TOP_SDC_DIR) flow.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -clocks clk
report_clock_skew -setup
report_clock_skew -hold

# ---------------------------------------------------------------------
# Capture trims
# ---------------------------------------------------------------------
# The clock trim delays whole branches, so a register left early on a
# leaf with late neighbours stays early. Where such a register captures
# the merge's compare from a trimmed one, repair spends its buffers in
# the fullest part of the strip, so it gets a delay cell of its own
# first, as in the routed top's ECO. The margin covers the 0.8 ns by
# which global route read the compare's data path slower than placement
# did (top-route-25).
source $::env(VTX_TOP_FLOW)/capture_trim.tcl

set ::top_edge_names {}
foreach name [top_edge_registers] {
  dict set ::top_edge_names $name 1
}
set capture [capture_trims $::env(VTX_CTS_CAPTURE_MARGIN)]
utl::info FLW 994 "[llength $capture] capture registers to trim at the tree"
apply_trims $capture clktrim_capture clknet_trim_capture
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Setup and hold repair
# ---------------------------------------------------------------------
repair_timing_helper -setup_margin $::env(VTX_CTS_SETUP_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
