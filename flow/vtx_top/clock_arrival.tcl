# =====================================================================
# clock_arrival.tcl: clock arrivals at top registers and partitions
# =====================================================================

# The partition's views of a corner come with a file of the edge
# registers' clk arrival after the pin, which the top is balanced to.
# The view's max_clock_tree_path is the latest register of all, which
# lies inside the partition and meets no top register.
proc view_insertion {lib} {
  set name [file rootname $lib].clock
  set file [open $name]
  set text [read $file]
  close $file
  if {![regexp -line {^edge_insertion\s+([-0-9.]+)$} $text -> value]} {
    error "$name gives no edge_insertion"
  }
  return $value
}

# Top registers that meet a partition: those that reach a partition
# input, or that a partition output reaches, through logic alone. The
# clock and the scan and test inputs are left out, since they reach
# every register.
proc top_edge_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach part [$block getInsts] {
    if {[[$part getMaster] getName] ne "vtx_part"} {
      continue
    }
    foreach iterm [$part getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [regexp {^(clk|scan_en|test_mode|scan_in.*)$} [[$iterm getMTerm] getName]]} {
        continue
      }
      set forward [$iterm isOutputSignal]
      set nets [list $net]
      set seen {}
      while {[llength $nets]} {
        set net  [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach other [$net getITerms] {
          if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} {
            continue
          }
          set inst   [$other getInst]
          set master [$inst getMaster]
          if {[$master getType] eq "BLOCK"} {
            continue
          }
          if {[$master isSequential]} {
            if {![string match *slgcp* [$master getName]]} {
              dict set found [$inst getName] 1
            }
            continue
          }
          foreach next [$inst getITerms] {
            if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
              lappend nets [$next getNet]
            }
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Mean, earliest and latest arrival at the clock pins of the top's clk
# registers that meet a partition, the ones balanced against the
# partitions' edge registers. The property is arrival_max_rise for the
# slow corner, arrival_min_rise for the fast one.
proc top_register_arrivals {property} {
  if {![info exists ::top_edge_names]} {
    set ::top_edge_names {}
    foreach name [top_edge_registers] {
      dict set ::top_edge_names $name 1
    }
    utl::info FLW 958 "[dict size $::top_edge_names] top registers meet a partition"
  }
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $::top_edge_names [[sta::sta_to_db_inst $cell] getName]]} {
      lappend arrivals [get_property $pin $property]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc partition_arrivals {property} {
  set arrivals {}
  foreach inst [get_cells -filter "ref_name == vtx_part"] {
    set name [get_full_name $inst]
    dict set arrivals $name [get_property [get_pins $name/clk] $property]
  }
  return $arrivals
}
