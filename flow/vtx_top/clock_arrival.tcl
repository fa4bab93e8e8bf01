# =====================================================================
# clock_arrival.tcl: clock arrivals at top registers and partitions
# =====================================================================

# The partition's timing view of a corner gives its latest register as
# the max_clock_tree_path of its clk pin.
proc view_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set pattern {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
  if {![regexp $pattern $text -> value]} {
    error "$lib gives no max_clock_tree_path for clk"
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
