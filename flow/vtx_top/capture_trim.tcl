# =====================================================================
# capture_trim.tcl: delay cells ahead of single registers' clock pins
# =====================================================================

# ---------------------------------------------------------------------
# Capture trims
# ---------------------------------------------------------------------
# The merge's compare runs about 40 gates in one cycle, and its capture
# registers take the clock 0.3 to 0.55 ns before its launch registers
# (top-route-16, top-route-17), more than resizing can win back. Each
# top register that is not an edge register and misses the setup margin
# at its data pin gets the smallest delay cell ahead of its clock pin
# that meets the margin, or else the largest that its own launch paths
# and its hold at fast allow.
proc capture_trims {setup_margin} {
  set cells {
    sg13g2_buf_2         {0.143 0.057}
    sg13g2_dlygate4sd1_1 {0.215 0.087}
    sg13g2_dlygate4sd2_1 {0.292 0.124}
    sg13g2_dlygate4sd3_1 {0.850 0.400}
  }
  set trims {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set data [get_pins -quiet $name/D]
    if {[llength $data] != 1 || [get_property $cell ref_name] eq "vtx_part"
        || [dict exists $::top_edge_names [[sta::sta_to_db_inst $cell] getName]]} {
      continue
    }
    set setup [get_property $data slack_max]
    if {$setup >= $setup_margin} {
      continue
    }
    set hold   [get_property $data slack_min]
    set launch [get_property [get_pins $name/Q] slack_max]
    set best ""
    dict for {master delay} $cells {
      lassign $delay slow fast
      if {$launch - 1.05 * $slow < $setup_margin || $hold - 1.05 * $fast < 0.03} {
        continue
      }
      set best $master
      if {$setup + 0.95 * $slow >= $setup_margin} {
        break
      }
    }
    if {$best ne ""} {
      lappend trims [list [get_full_name $pin] $best [format "setup %+.3f ns, hold %+.3f ns" $setup $hold]]
    }
  }
  return $trims
}

# One delay cell ahead of each listed clock pin, placed at its register
proc apply_trims {trims buffer_name net_name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach trim $trims {
    lassign $trim pin masters note
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    lassign [$inst getLocation] x y

    # A pair of cells goes in one after the other, the second between
    # the first and the pin
    foreach master $masters {
      set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer_name -net_name $net_name]
      [[[sta::sta_to_db_inst $cell] findITerm X] getNet] setSigType CLOCK
    }
    utl::info FLW 976 "$pin: [join $masters { and }], $note"
  }
}
