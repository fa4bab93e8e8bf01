# =====================================================================
# flat_timing.tcl: both levels timed flat, one mode and corner
# =====================================================================

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set partitions  $::env(FLAT_PARTITIONS)
set spef_dir    $::env(FLAT_SPEF_DIR)
set skew_limit  $::env(FLAT_SKEW_LIMIT)
set check_setup [expr {$corner in $::env(FLAT_SETUP_CORNERS)}]
set failures    {}

puts "flat timing, mode $mode, corner $corner"
puts "top netlist       $::env(FLAT_TOP_NETLIST)"
puts "partition netlist $::env(FLAT_PART_NETLIST)"
puts "parasitics        $spef_dir (top, partitions, and both joined at the partition pins)"
puts "constraints       $::env(FLAT_SDC)"

# ---------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# The partition is read as its netlist, so no Liberty view of it may be
# loaded, or the top would link its instances to that view instead.
if {[llength [get_lib_cells -quiet */vtx_part]] > 0} {
  puts "CHECK FAIL flat_timing $mode $corner: a Liberty view of vtx_part is loaded"
  exit 1
}

read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design vtx_top

foreach instance $partitions {
  set cells [get_cells -quiet $instance]
  if {[llength $cells] == 0 || ![get_property $cells is_hierarchical]} {
    puts "CHECK FAIL flat_timing $mode $corner: $instance is not linked to the partition netlist"
    exit 1
  }
}

# ---------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------
read_spef $spef_dir/top.spef
read_spef $spef_dir/boundary.spef
foreach instance $partitions {
  read_spef -path $instance $spef_dir/$instance.spef
}

# The SDC's port budgets count from the registers' mean clock arrival
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

# A port load set by the SDC after the parasitics is timed wrongly until
# the top's parasitics are read again.
read_spef $spef_dir/top.spef
read_spef $spef_dir/boundary.spef

# Drivers with loads and no or partial parasitics
set annotation [file join $::env(FLAT_OUT) annotation_${mode}_$corner.rpt]
report_parasitic_annotation -report_unannotated > $annotation
set unannotated {}
set partial     0
set annotation_file [open $annotation r]
while {[gets $annotation_file line] >= 0} {
  if {[regexp {^Found \d+ partially} $line]} {
    set partial 1
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : ""}]
    if {$net eq "NULL"} {
      set net ""
    }
    if {$partial || ([llength $net] == 1 && \
        [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0)} {
      lappend unannotated $name
    }
  }
}
close $annotation_file
puts "loaded drivers without full parasitics: [llength $unannotated]"
if {[llength $unannotated] > 0} {
  puts "  [lrange $unannotated 0 9]"
  lappend failures "[llength $unannotated] loaded drivers without full parasitics"
}

# ---------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

puts [format "setup  WNS %9.3f ns  TNS %10.3f ns%s" $setup_wns $setup_tns \
  [expr {$check_setup ? "" : "  (not judged at this corner)"}]]
puts [format "hold   WNS %9.3f ns  TNS %10.3f ns" $hold_wns $hold_tns]

if {$check_setup && $setup_wns < 0.0} {
  lappend failures [format "setup WNS %.3f ns" $setup_wns]
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3
}
if {$hold_wns < 0.0} {
  lappend failures [format "hold WNS %.3f ns" $hold_wns]
  report_checks -path_delay min -group_path_count 20 -format end
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3
}

# ---------------------------------------------------------------------
# Clock skew on the boundary paths
# ---------------------------------------------------------------------
# A register's arrival is the mean of its early and late arrival of the
# rising clock edge, so that the on-chip variation derates do not count
# as skew.
proc clock_arrival {pin} {
  return [expr {0.5 * ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise])}]
}

proc level {pin partitions} {
  set name [get_full_name $pin]
  foreach instance $partitions {
    if {[string match "$instance/*" $name]} {
      return $instance
    }
  }
  return top
}

set boundary {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_full_name $pin] ne "$instance/clk"} {
      lappend boundary $pin
    }
  }
}

# The path ends live only until the next timing query, so the pin
# names are taken from them first and the clock arrivals afterwards.
set ends {}
set path_ends [find_timing_paths -path_delay min -through $boundary \
  -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint]
foreach path_end $path_ends {
  if {[$path_end is_check]} {
    lappend ends [list [get_full_name [[[$path_end path] start_path] pin]] \
      [get_full_name [[$path_end target_clk_path] pin]]]
  }
}

set skews      {}
set seen       {}
set pairs      0
set gates      0
set worst_skew 0.0
set worst_pair ""
foreach end $ends {
  lassign $end start_name capture_name
  set start_pin [get_pins -quiet $start_name]
  if {[llength $start_pin] == 0} {
    continue
  }
  set launch [get_pins -quiet -of_objects [get_cells -of_objects $start_pin] -filter "is_register_clock==1"]
  if {[llength $launch] != 1} {
    continue
  }
  set capture [get_pins $capture_name]
  set key "[get_full_name $launch] $capture_name"
  if {[dict exists $seen $key]} {
    continue
  }
  dict set seen $key 1

  # A clock gate takes its clock ahead of the registers behind it, so a
  # path into its enable is timed but its clock is not held to the
  # registers' balance.
  if {![get_property $capture is_register_clock]} {
    incr gates
    continue
  }
  set from [level $launch $partitions]
  set to   [level $capture $partitions]
  if {$from eq $to} {
    continue
  }
  incr pairs
  set skew [expr {[clock_arrival $capture] - [clock_arrival $launch]}]
  dict lappend skews "$from $to" $skew
  if {abs($skew) > abs($worst_skew)} {
    set worst_skew $skew
    set worst_pair [format "%s (%.3f ns) to %s (%.3f ns)" [get_full_name $launch] [clock_arrival $launch] \
      $capture_name [clock_arrival $capture]]
  }
}

puts "boundary register pairs: $pairs, skew is capture minus launch clock arrival"
puts "paths into clock gate enables, not judged for skew: $gates"
if {$pairs == 0} {
  lappend failures "no register pair found across the partition pins"
} else {
  dict for {levels values} $skews {
    set values [lsort -real $values]
    puts [format "  %-8s to %-8s %5d pairs  skew %7.3f to %7.3f ns" {*}$levels [llength $values] \
      [lindex $values 0] [lindex $values end]]
  }
  puts [format "  worst %.3f ns, %s" $worst_skew $worst_pair]
  if {abs($worst_skew) > $skew_limit} {
    lappend failures [format "boundary skew %.3f ns over %.3f" $worst_skew $skew_limit]
  }
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------
set summary [format "setup WNS %.3f ns%s, hold WNS %.3f ns, boundary skew %.3f of %.3f ns" \
  $setup_wns [expr {$check_setup ? "" : " (not judged)"}] $hold_wns $worst_skew $skew_limit]
if {[llength $failures] > 0} {
  puts "CHECK FAIL flat_timing $mode $corner: [join $failures {; }]"
  exit 1
}
puts "CHECK PASS flat_timing $mode $corner: $summary"
exit 0
