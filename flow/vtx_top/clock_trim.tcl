# =====================================================================
# clock_trim.tcl: delay cells that even out the top's register tree
# =====================================================================

# The tree builder leaves the top's registers spread over 0.4 to 0.6 ns
# at the slow corner (10% to 90% over 0.2 ns), within each gated tree as
# much as between them. The boundary pairs of the flat timing check
# allow 150 ps in all. Delay can only be added, so every register is
# brought towards a common target, a high quantile of the registers'
# arrivals, at the slow and the fast corner together. The tree is walked
# from the port down: ahead of each buffer or clock gate goes the delay
# that all registers below it still need, so a gated tree is delayed at
# its gate as far as it can be, which keeps the gate's enable timing,
# and what remains goes ahead of the lower buffers. Each round measures
# the delay cells it has placed and uses their delays in the next.
#
# Needs the corners slow and fast, propagated clocks and parasitics
# estimated from placement, with no derates.

# Delay cells, with a first guess of their delay at the slow and the
# fast corner in ns
set ::trim_cells {
  sg13g2_buf_2         0.13 0.055
  sg13g2_dlygate4sd1_1 0.25 0.10
  sg13g2_dlygate4sd2_1 0.55 0.26
  sg13g2_dlygate4sd3_1 0.85 0.40
}

proc trim_quantile {values q} {
  set values [lsort -real $values]
  return [lindex $values [expr {min([llength $values] - 1, int($q * [llength $values]))}]]
}

# Cells of the clock network: buffers, delay cells and clock gates, with
# their clock input and output
proc trim_node_pins {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp* $master]} {
    return [list CLK GCLK]
  }
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return [list A X]
  }
  return {}
}

# Children of a net in the tree: nodes and register clock pins
proc trim_children {net} {
  set nodes {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pins [trim_node_pins $inst]
    if {$pins ne {} && [[$iterm getMTerm] getName] eq [lindex $pins 0]} {
      lappend nodes $inst
      continue
    }
    if {[[$inst getMaster] getName] eq "vtx_part"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] == 1 && [get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
  return [list $nodes $sinks]
}

# Least need, slow and fast, of every register below a net; fills
# ::trim_need for each node on the way
proc trim_need_below {net} {
  lassign [trim_children $net] nodes sinks
  set slow 1e9
  set fast 1e9
  foreach pin $sinks {
    set slow [expr {min($slow, $::trim_target_slow - [get_property $pin arrival_max_rise])}]
    set fast [expr {min($fast, $::trim_target_fast - [get_property $pin arrival_min_rise])}]
  }
  foreach inst $nodes {
    set out [[$inst findITerm [lindex [trim_node_pins $inst] 1]] getNet]
    if {$out eq "NULL"} {
      continue
    }
    lassign [trim_need_below $out] node_slow node_fast
    dict set ::trim_need [$inst getName] [list $node_slow $node_fast]
    set slow [expr {min($slow, $node_slow)}]
    set fast [expr {min($fast, $node_fast)}]
  }
  return [list $slow $fast]
}

# Delay cell for a need: the one that fills most of it at both corners
# without passing it at either by more than the tolerance
proc trim_pick {need_slow need_fast tolerance {buffers_only 0}} {
  set best {}
  set best_delay 0.0
  dict for {master delay} $::trim_delays {
    if {$buffers_only && ![string match sg13g2_buf_* $master]} {
      continue
    }
    lassign $delay slow fast
    if {$slow > $need_slow + $tolerance || $fast > $need_fast + $tolerance} {
      continue
    }
    if {$slow > $best_delay} {
      set best $master
      set best_delay $slow
    }
  }
  return $best
}

proc trim_walk {net applied_slow applied_fast tolerance} {
  set block [ord::get_db_block]
  lassign [trim_children $net] nodes sinks
  foreach inst $nodes {
    set name [$inst getName]
    if {![dict exists $::trim_need $name]} {
      continue
    }
    lassign [dict get $::trim_need $name] need_slow need_fast
    set need_slow [expr {$need_slow - $applied_slow}]
    set need_fast [expr {$need_fast - $applied_fast}]
    set slow $applied_slow
    set fast $applied_fast
    if {max($need_slow, $need_fast) > $tolerance} {
      set master [trim_pick $need_slow $need_fast $tolerance]
      if {$master ne ""} {
        lassign [$inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        set input [get_pins $name/[lindex [trim_node_pins $inst] 0]]
        set cell [insert_buffer -buffer_cell $master -load_pins $input \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clktrim -net_name clknet_trim]
        lappend ::trim_placed [list [get_full_name $cell] $master]
        lassign [dict get $::trim_delays $master] cell_slow cell_fast
        set slow [expr {$applied_slow + $cell_slow}]
        set fast [expr {$applied_fast + $cell_fast}]
      }
    }
    set out [[$inst findITerm [lindex [trim_node_pins $inst] 1]] getNet]
    if {$out ne "NULL"} {
      trim_walk $out $slow $fast $tolerance
    }
  }

  # A register that is still early by more than the sink tolerance, on a
  # net whose other registers are not, gets a delay cell of its own. A
  # buffer shared by several early registers came out up to 0.5 ns later
  # than its delay alone, since it then drives their wire as well.
  set early {}
  set need_slow 1e9
  set need_fast 1e9
  set x 0.0
  set y 0.0
  foreach pin $sinks {
    set pin_slow [expr {$::trim_target_slow - [get_property $pin arrival_max_rise] - $applied_slow}]
    set pin_fast [expr {$::trim_target_fast - [get_property $pin arrival_min_rise] - $applied_fast}]
    if {max($pin_slow, $pin_fast) > $::trim_sink_tolerance} {
      lappend early $pin
      set need_slow [expr {min($need_slow, $pin_slow)}]
      set need_fast [expr {min($need_fast, $pin_fast)}]
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
  }
  if {[llength $early] != 1} {
    return
  }
  set master [trim_pick $need_slow $need_fast $tolerance]
  if {$master eq ""} {
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  set cell [insert_buffer -buffer_cell $master -load_pins $early \
    -location [list [expr {$x / [llength $early] / $dbu}] [expr {$y / [llength $early] / $dbu}]] \
    -buffer_name clktrim -net_name clknet_trim]
  lappend ::trim_placed [list [get_full_name $cell] $master]
}

proc trim_spread {label} {
  set slow {}
  set fast {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "vtx_part"} {
      continue
    }
    lappend slow [get_property $pin arrival_max_rise]
    lappend fast [get_property $pin arrival_min_rise]
  }
  foreach corner {slow fast} values [list $slow $fast] {
    utl::info FLW 983 [format "clock trim, %s, %s: registers from %.3f to %.3f ns, 10%% to 90%% %.3f to %.3f" \
      $label $corner [trim_quantile $values 0.0] [trim_quantile $values 1.0] \
      [trim_quantile $values 0.1] [trim_quantile $values 0.9]]
  }
  return [list $slow $fast]
}

proc clock_trim {quantile tolerance sink_tolerance rounds} {
  set ::trim_sink_tolerance $sink_tolerance
  set block [ord::get_db_block]
  set root  [[$block findBTerm clk] getNet]
  set ::trim_delays {}
  foreach {master slow fast} $::trim_cells {
    dict set ::trim_delays $master [list $slow $fast]
  }

  lassign [trim_spread before] slow fast
  set ::trim_target_slow [trim_quantile $slow $quantile]
  set ::trim_target_fast [trim_quantile $fast $quantile]
  utl::info FLW 981 [format "clock trim: target %.3f ns slow, %.3f ns fast (quantile %.3f)" \
    $::trim_target_slow $::trim_target_fast $quantile]

  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ::trim_need   {}
    set ::trim_placed {}
    trim_need_below $root
    trim_walk $root 0.0 0.0 $tolerance
    if {[llength $::trim_placed] == 0} {
      break
    }
    foreach item $::trim_placed {
      [[[$block findInst [lindex $item 0]] findITerm X] getNet] setSigType CLOCK
    }
    estimate_parasitics -placement

    # Measured delay of each master placed in this round
    set measured {}
    foreach item $::trim_placed {
      lassign $item name master
      set in  [get_pins $name/A]
      set out [get_pins $name/X]
      dict lappend measured $master [list \
        [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}] \
        [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]]
    }
    dict for {master values} $measured {
      set slow [expr {[tcl::mathop::+ {*}[lmap v $values {lindex $v 0}]] / [llength $values]}]
      set fast [expr {[tcl::mathop::+ {*}[lmap v $values {lindex $v 1}]] / [llength $values]}]
      dict set ::trim_delays $master [list $slow $fast]
    }
    incr total [llength $::trim_placed]
    utl::info FLW 982 [format "clock trim round %d: %d delay cells" $round [llength $::trim_placed]]
  }
  trim_spread after
  dict for {master delay} $::trim_delays {
    utl::info FLW 984 [format "clock trim cell %s: %.3f ns slow, %.3f ns fast" $master {*}$delay]
  }
  return $total
}

# ---------------------------------------------------------------------
# Clock pin slew
# ---------------------------------------------------------------------
# The tree builder hangs some registers straight on a branch buffer,
# hundreds of microns from it, and their clock slew at the typical
# corner came out at up to 400 ps against 150. repair_clock_nets cut
# every long clock wire: 1,000 buffers at 300 um, which the trim then
# had to even out with 950 delay cells. Here only the registers whose
# slew at the slow corner passes the limit get a buffer beside them,
# shared by those of one net that stand within 80 um of each other,
# and the trim then absorbs its delay.
set ::trim_slew_reach 80

proc clock_slew_fix {limit buffer rounds} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set slow_pins {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "vtx_part"} {
        continue
      }
      if {[get_property $pin slew_max] > $limit} {
        dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    if {[dict size $slow_pins] == 0} {
      break
    }
    set groups 0
    dict for {net pins} $slow_pins {
      # Registers of one net within the reach of each other share a
      # buffer; the tree builder's clusters held registers a millimetre
      # apart.
      set located {}
      foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
        lappend located [list $px $py $pin]
      }
      set located [lsort -integer -index 0 $located]
      while {[llength $located]} {
        lassign [lindex $located 0] x0 y0
        set group {}
        set rest  {}
        foreach item $located {
          lassign $item px py
          if {abs($px - $x0) + abs($py - $y0) <= $::trim_slew_reach * $dbu} {
            lappend group $item
          } else {
            lappend rest $item
          }
        }
        set located $rest
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group])}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
        set cell [insert_buffer -buffer_cell $buffer -load_pins [lmap item $group {lindex $item 2}] \
          -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
          -buffer_name clkslew -net_name clknet_slew]
        [[[sta::sta_to_db_inst $cell] findITerm X] getNet] setSigType CLOCK
        incr groups
        incr total
      }
    }
    estimate_parasitics -placement
    utl::info FLW 985 "clock slew round $round: [dict size $slow_pins] nets over [format %.3f $limit] ns, $groups buffers"
  }
  return $total
}
