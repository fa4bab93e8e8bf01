# =====================================================================
# gate_enables.tcl: hold repair kept off the clock gates' enables
# =====================================================================

# The clock gates take their clock about 1 ns ahead of the registers, so
# the paths into their enables have the least setup margin of the
# partition, while the registers that share those nets (reset's above
# all) need hold delay at the fast corner. Hold repair puts its delay
# cells on the first net of a path that it may change, which is the
# shared one: in part-route-16 two sg13g2_dlygate4sd3_1 on reset put
# 1.74 ns into the bank gates' enables and failed setup by 0.119 ns.
# Every net into an enable is therefore split from its other loads and
# left untouched while hold repair runs.

# Nets from the registers through logic to the gates' GATE pins
proc enable_nets {block} {
  set todo {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend todo [[$inst findITerm GATE] getNet]
    }
  }
  set nets {}
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$inst getMaster] isSequential]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend todo [$input getNet]
        }
      }
    }
  }
  return $nets
}

# A load stays on an enable net if it is a GATE pin or drives another
# enable net. The others move behind a buffer of their own.
proc split_enable_nets {nets} {
  set split 0
  dict for {name net} $nets {
    set side {}
    set kept 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set on_enable [expr {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "GATE"
                           && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
      if {![[$inst getMaster] isSequential]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"
              && [dict exists $nets [[$output getNet] getName]]} {
            set on_enable 1
          }
        }
      }
      if {$on_enable} {
        incr kept
      } elseif {![string match enable_split* [$inst getName]]} {
        lappend side [get_pins [$iterm getName]]
      }
    }
    if {$kept > 0 && [llength $side] > 0} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $side \
        -buffer_name enable_split -net_name enable_side
      incr split
    }
  }
  return $split
}

# Setup first, then hold with the enable nets held. The net into each
# GATE pin stays free, since that pin's own hold may need a delay cell
# (the MBIST gate takes its clock late, behind two delay buffers).
rename repair_timing_helper orfs_repair_timing_helper

proc drives_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "GATE"
        && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      return 1
    }
  }
  return 0
}

proc repair_timing_helper {args} {
  orfs_repair_timing_helper -setup {*}$args
  set block [ord::get_db_block]
  set nets  [enable_nets $block]
  set split [split_enable_nets $nets]
  estimate_parasitics $::vtx_estimate
  utl::info FLW 980 "[dict size $nets] nets into clock gate enables, $split split from other loads"
  set held {}
  dict for {name net} $nets {
    if {![drives_gate $net]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  orfs_repair_timing_helper -hold {*}$args
  foreach net $held {
    $net setDoNotTouch 0
  }
}
