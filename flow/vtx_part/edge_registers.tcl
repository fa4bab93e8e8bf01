# =====================================================================
# edge_registers.tcl: registers at the partition's ports
# =====================================================================

# Scan and test inputs reach every flop and are left out. The scan
# outputs are kept: each chain's last flop meets the first flop of a
# top segment across the edge, as the functional boundary registers do.
set ::edge_skip_ports {clk scan_en test_mode scan_in*}

proc edge_port_skipped {name} {
  foreach pattern $::edge_skip_ports {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc edge_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master getType] ne "BLOCK" && ![string match *slgcp* [$master getName]]}]
}

proc edge_is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && [$master getType] ne "BLOCK"}]
}

# Registers whose D input an input port reaches through logic alone
proc edge_capture_registers {block} {
  set found {}
  set seen  {}
  set nets  {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && ![edge_port_skipped [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net  [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[edge_is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set found [$inst getName] $inst
        }
      } elseif {[edge_is_logic $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Registers that drive an output port through logic alone
proc edge_launch_registers {block} {
  set found {}
  set seen  {}
  set nets  {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![edge_port_skipped [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net  [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[edge_is_register $inst]} {
        dict set found [$inst getName] $inst
      } elseif {[edge_is_logic $inst]} {
        foreach in [$inst getITerms] {
          if {[$in isInputSignal]} {
            lappend nets [$in getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}

proc edge_registers {block} {
  set found {}
  foreach inst [concat [edge_capture_registers $block] [edge_launch_registers $block]] {
    dict set found [$inst getName] $inst
  }
  return [dict values $found]
}
