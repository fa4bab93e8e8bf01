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

# Mean, earliest and latest arrival at the clock pins of the top's own
# clk registers. The property is arrival_max_rise for the slow corner,
# arrival_min_rise for the fast one.
proc top_register_arrivals {property} {
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "vtx_part"} {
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
