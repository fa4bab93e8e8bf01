# =====================================================================
# post_cts.tcl: macro clocks, port budgets and repair after the tree
# =====================================================================

# ---------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------
# Each macro gets a clock buffer of its own beside its clock pins, fed
# from the net that clocks the nearest clock gate. Those nets run about
# 1 ns ahead of the registers at the slow corner, which covers the
# macros' input hold times and adds the same time to their read paths.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set gate_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gate_pins [$inst findITerm CLK]
  }
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set pins_of {}
foreach iterm $::macro_clock_pins {
  dict lappend pins_of [[$iterm getInst] getName] $iterm
}

set count 0
dict for {name pins} $pins_of {
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [pin_centre $iterm] px py
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set nearest NULL
  set best 0
  foreach gate $gate_pins {
    lassign [pin_centre $gate] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $gate
      set best $distance
    }
  }
  set source [$nearest getNet]

  # Same master as the tree's own buffer on that net
  foreach it [$source getITerms] {
    if {[$it isOutputSignal]} {
      set master [[$it getInst] getMaster]
    }
  }
  if {[llength [$source getITerms]] > 8} {
    utl::error FLW 943 "Clock net [$source getName] would drive more than 8 pins"
  }
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$count]
  set net    [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      $iterm connect $source
    } else {
      $iterm connect $net
    }
  }
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 942 [format "%s: %d clock pins on %s from %s, %.0f um from its gate" $name \
    [llength $pins] [$buffer getName] [$source getName] [expr {double($best) / $dbu}]]
  incr count
}

# Long clock wires are split, because the tree builder hangs some sinks
# and leaf buffers on upper nets that cross a macro to reach them. The
# length is far below the buffer's own optimum of about 1,500 um, since
# it is set by the clock slew limit of 150 ps at the typical corner.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 400
global_connect

# ---------------------------------------------------------------------
# Edge tree off the main tree
# ---------------------------------------------------------------------
# The tree builder hangs the edge tree's root on the main tree, behind
# two buffers that drive long wires and its own delay buffers. Long
# wires scale by about 1.8 between the slow and the fast corner and the
# top's clock cells by 2.3 to 2.5, so the top could not match that path
# at both corners. The root is therefore fed from the clk port, and the
# delay cells below make up the rest of the delay, so that the whole
# path from the top's clock port to an edge register scales as the
# top's own tree does.
set port_net  [[$block findBTerm clk] getNet]
set root_pin  [$::edge_root findITerm A]
set old_net   [$root_pin getNet]
$root_pin disconnect
$root_pin connect $port_net

# Buffers of the old branch that now drive nothing
set removed 0
while {$old_net ne "NULL" && [$old_net getSigType] eq "CLOCK" && [llength [$old_net getBTerms]] == 0} {
  set driver NULL
  set loads  0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL" || [[$driver getMaster] isSequential]} {
    break
  }
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $old_net
  incr removed
  set old_net $input_net
}
utl::info FLW 950 "edge tree root fed from [$port_net getName], $removed buffers of its old branch removed"

# ---------------------------------------------------------------------
# Edge register delay
# ---------------------------------------------------------------------
# Delay cells ahead of the edge tree's root bring the edge registers'
# mean arrival to the mean of the other registers, at the mean of the
# slow and the fast error, so that paths inside the partition keep the
# skew of the stock tree.
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement
set edge_names $::edge_names
lassign [$::edge_root getLocation] edge_x edge_y

# Mean arrival of the edge registers and of the others
proc register_means {property edge_names} {
  set edge  {}
  set other {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory] || [string match *slgcp* [get_property $cell ref_name]]} {
      continue
    }
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $edge_names $name]} {
      lappend edge [get_property $pin $property]
    } else {
      lappend other [get_property $pin $property]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$edge] / [llength $edge]}] \
               [expr {[tcl::mathop::+ {*}$other] / [llength $other]}] \
               [tcl::mathfunc::min {*}$edge] [tcl::mathfunc::max {*}$edge]]
}

# Placement estimates against the routed partition of part-route-12,
# read with its extraction at each corner's capacitance: the edge
# registers came 14% sooner than estimated (1.758 against 2.039 ns at
# slow, 0.754 against 0.888 at fast), since the platform's wire
# resistance is several times the extraction's on the edge tree's long
# wires, while the other registers came within 2%. Both means are
# scaled by those figures.
proc edge_error {edge_names} {
  set edge_scale  $::env(VTX_EDGE_ESTIMATE_SCALE)
  set other_scale $::env(VTX_OTHER_ESTIMATE_SCALE)
  lassign [register_means arrival_max_rise $edge_names] slow_edge slow_other
  lassign [register_means arrival_min_rise $edge_names] fast_edge fast_other
  set slow_error [expr {$edge_scale * $slow_edge - $other_scale * $slow_other}]
  set fast_error [expr {$edge_scale * $fast_edge - $other_scale * $fast_other}]
  return [expr {($slow_error + $fast_error) / 2.0}]
}

set delay_cells 0
set error [edge_error $edge_names]
while {$error < -0.04} {
  if {$delay_cells == 20} {
    utl::error FLW 946 [format "edge tree still %.3f ns early after 20 cells" $error]
  }
  if {$error < -0.32} {
    set master sg13g2_dlygate4sd3_1
  } elseif {$error < -0.13} {
    set master sg13g2_dlygate4sd1_1
  } else {
    set master sg13g2_buf_2
  }
  insert_buffer -buffer_cell $master -load_pins [get_pins clkbuf_edge_root/A] \
    -location [list [expr {$edge_x / double($dbu)}] [expr {$edge_y / double($dbu)}]] \
    -buffer_name clkdly_edge -net_name clknet_dly_edge
  incr delay_cells
  estimate_parasitics -placement
  set error [edge_error $edge_names]
}

foreach property {arrival_max_rise arrival_min_rise} {
  lassign [register_means $property $edge_names] edge other earliest latest
  utl::info FLW 947 [format "%s: edge registers mean %.3f ns (%.3f to %.3f), other registers mean %.3f ns" \
    $property $edge $earliest $latest $other]
}
utl::info FLW 948 "edge tree: [dict size $edge_names] registers, $delay_cells delay cells ahead of its root"
global_connect

# ---------------------------------------------------------------------
# Constraints against the tree
# ---------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers,
# which exists only once the tree is built. The SDC is therefore read
# again here with the tree flag set, before any timing repair.
set ::clock_tree_built 1
source [file join $::env(VTX_PART_SDC_DIR) flow.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -clocks clk
report_clock_skew -setup
report_clock_skew -hold

# ---------------------------------------------------------------------
# Setup and hold repair
# ---------------------------------------------------------------------
set ::vtx_estimate -placement
source [file join $::env(VTX_ROOT) flow vtx_part gate_enables.tcl]
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
