# =====================================================================
# eco.tcl: repair of the routed top on extracted parasitics
# =====================================================================

# Runs in the router's own session after detailed routing and antenna
# repair. A fresh session that read the routed database back could not
# route the repairs: the router read its own pin patches as diagonal
# wires (DRT-1010), and with those nets ripped up it started from
# 184,000 violations and did not close. Here the repairs are routed as
# the antenna diodes are.
set block [ord::get_db_block]

set ::clock_tree_built 1
source [file join $::env(VTX_TOP_SDC_DIR) flow.sdc]
set_propagated_clock [all_clocks]
source [file join $::env(VTX_ROOT) flow common corner_rc.tcl]
source [file join $::env(VTX_TOP_FLOW) capture_trim.tcl]

# ---------------------------------------------------------------------
# Timing on the routed wires
# ---------------------------------------------------------------------
# The extractor orders each wire it reads and drops the router's patch
# shapes, which left 10,000 minimum-area markers over the whole top. It
# therefore reads a saved copy in a session of its own, and this
# session reads its parasitics at each corner's capacitance, as the
# sign-off extracts them.
proc eco_timing {label stem} {
  orfs_write_db $stem.odb
  set ::env(VTX_ECO_ODB)  $stem.odb
  set ::env(VTX_ECO_SPEF) $stem.spef
  exec [info nameofexecutable] -no_init -exit [file join $::env(VTX_ROOT) flow common eco_extract.tcl] >& $stem.extract.log
  foreach name $::env(CORNERS) {
    read_spef -corner $name [corner_spef $stem.spef $name ${stem}_$name.spef]
  }
  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  utl::info FLW 971 [format "%s: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance items" \
    $label $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return [list $setup $hold]
}

set setup_margin [expr {[info exists ::env(VTX_ECO_SETUP_MARGIN)] ? $::env(VTX_ECO_SETUP_MARGIN) : 0.03}]
set ::eco_setup_margin $setup_margin
lassign [eco_timing "before the ECO" $::env(RESULTS_DIR)/5_2_route_pre_eco] setup hold

# ---------------------------------------------------------------------
# Clock trim of the top's edge registers
# ---------------------------------------------------------------------
# Routing moves a few leaf groups of the top's edge registers up to
# 0.25 ns ahead of the partitions' edge registers, which the tree's
# estimate did not see (top-route-15). Each edge register early by more
# than VTX_ECO_TRIM_LIMIT at slow or fast gets the delay cell ahead of
# its clock pin that most lowers the larger of its two errors. The
# arrivals are read without derates on the routed wires, against each
# partition's clk pin plus its view's edge insertion delay.
# A trim delays the register's own launch, so no trim may take the
# setup slack of the paths it starts below the ECO's setup margin: in
# top-route-17 trims on u_merge.peak registers fed the merge's compare.
source $::env(VTX_TOP_FLOW)/clock_arrival.tcl

# The plan returns the trims and the worst offset that they leave: the
# larger of each register's two errors, over every top edge register.
proc trim_plan {} {
  unset_timing_derate
  set insertion_slow [view_insertion $::env(VTX_PART_VIEW_DIR)/vtx_part_slow.lib]
  set insertion_fast [view_insertion $::env(VTX_PART_VIEW_DIR)/vtx_part_fast.lib]
  set pins_slow [dict values [partition_arrivals arrival_max_rise]]
  set pins_fast [dict values [partition_arrivals arrival_min_rise]]
  set target_slow [expr {[tcl::mathop::+ {*}$pins_slow] / [llength $pins_slow] + $insertion_slow}]
  set target_fast [expr {[tcl::mathop::+ {*}$pins_fast] / [llength $pins_fast] + $insertion_fast}]

  if {![info exists ::top_edge_names]} {
    set ::top_edge_names {}
    foreach name [top_edge_registers] {
      dict set ::top_edge_names $name 1
    }
  }
  # Pairs fill the gap up to sg13g2_dlygate4sd3_1, whose 0.85 ns is too
  # much for any edge register. The merge's peak registers of
  # top-route-27 came 0.46 ns early at slow, and a single cell left
  # them 0.17 ns early.
  set cells {
    sg13g2_buf_2                                 {0.143 0.057}
    sg13g2_dlygate4sd1_1                         {0.215 0.087}
    {sg13g2_buf_2 sg13g2_buf_2}                  {0.286 0.114}
    sg13g2_dlygate4sd2_1                         {0.292 0.124}
    {sg13g2_dlygate4sd1_1 sg13g2_buf_2}          {0.358 0.144}
    {sg13g2_dlygate4sd2_1 sg13g2_buf_2}          {0.435 0.181}
    {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}  {0.507 0.211}
    {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1}  {0.584 0.248}
  }
  set trims {}
  set worst_left 0.0
  set ::edge_errors {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![dict exists $::top_edge_names [$inst getName]]} {
      continue
    }
    set error_slow [expr {[get_property $pin arrival_max_rise] - $target_slow}]
    set error_fast [expr {[get_property $pin arrival_min_rise] - $target_fast}]
    set worst [expr {max(abs($error_slow), abs($error_fast))}]
    if {min($error_slow, $error_fast) < -$::env(VTX_ECO_TRIM_LIMIT)} {
      set best ""
      set launch_slack [get_property [get_pins [get_full_name [get_cells -of_objects $pin]]/Q] slack_max]
      dict for {master delay} $cells {
        lassign $delay slow fast
        if {$launch_slack - 1.05 * $slow < $::eco_setup_margin} {
          continue
        }
        set left [expr {max(abs($error_slow + $slow), abs($error_fast + $fast))}]
        if {$left < $worst - 0.02} {
          set best $master
          set worst $left
        }
      }
      if {$best ne ""} {
        lappend trims [list [get_full_name $pin] $best \
          [format "%+.3f ns slow, %+.3f ns fast, %.3f ns left" $error_slow $error_fast $worst]]
      }
    }
    if {$worst > $worst_left} {
      set ::worst_edge [format "%s (%+.3f ns slow, %+.3f ns fast before any trim)" [$inst getName] $error_slow $error_fast]
    }
    set worst_left [expr {max($worst_left, $worst)}]
    dict set ::edge_errors [$inst getName] [list $error_slow $error_fast]
  }
  set ::clock_tree_built 1
  source [file join $::env(VTX_TOP_SDC_DIR) flow.sdc]
  set_propagated_clock [all_clocks]
  return [list $trims $worst_left $target_slow $target_fast]
}


# Each net's pins with their cells and places, to find the nets that change
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# The routed state, taken before any master is swapped below
set pins_before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ---------------------------------------------------------------------
# Late edge registers
# ---------------------------------------------------------------------
# The registers that come latest hang behind chains of the small slew
# buffers that the tree step put beside far registers (in top-route-16,
# u_merge.peak[103] behind three sg13g2_buf_4, 0.50 ns at slow). Each
# of the last four clock buffers ahead of an edge register late by more
# than 0.08 ns at slow tries the larger masters, and keeps the one that
# most lowers the worst offset left after the trims.
set db [ord::get_db]
lassign [trim_plan] trims worst_left

# A late edge register behind a chain of two or more of those slew
# buffers, each driving only the next, is joined to the first buffer of
# its chain, and the rest go. The tree step adds them one round at a
# time beside the register, so the first one already drives it over a
# short wire: u_spine.bc_data[33] of top-route-27 came 0.21 ns late at
# slow behind three of them.
set collapsed 0
dict for {name errors} $::edge_errors {
  if {[lindex $errors 0] < 0.08} {
    continue
  }
  set clock_pin [[$block findInst $name] findITerm CLK]
  set chain {}
  set nets  {}
  set net   [$clock_pin getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkslew* [[$driver getInst] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    lappend nets $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[llength $chain] < 2} {
    continue
  }
  set first [lindex $chain end]
  set keep  [[$first findITerm X] getNet]
  $clock_pin disconnect
  foreach inst [lrange $chain 0 end-1] {
    odb::dbInst_destroy $inst
  }
  foreach chain_net [lrange $nets 0 end-1] {
    odb::dbNet_destroy $chain_net
  }
  $clock_pin connect $keep
  incr collapsed [expr {[llength $chain] - 1}]
}
if {$collapsed > 0} {
  lassign [trim_plan] trims worst_left
}
utl::info FLW 995 [format "%d slew buffers removed from chains ahead of late edge registers, %.3f ns left" \
  $collapsed $worst_left]

set candidates {}
dict for {name errors} $::edge_errors {
  if {[lindex $errors 0] < 0.08} {
    continue
  }
  set driver [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
  for {set level 0} {$level < 4 && $driver ne "NULL"} {incr level} {
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni {sg13g2_buf_4 sg13g2_buf_8} || [$inst findITerm A] eq "NULL"} {
      break
    }
    if {[lsearch -exact $candidates $inst] < 0} {
      lappend candidates $inst
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
}
set resized 0
foreach inst $candidates {
  set start [[$inst getMaster] getName]
  set best  [list $start $worst_left]
  foreach master {sg13g2_buf_8 sg13g2_buf_16} {
    $inst swapMaster [$db findMaster $master]
    lassign [trim_plan] trims left
    if {$left < [lindex $best 1] - 0.005} {
      set best [list $master $left]
    }
  }
  lassign $best master worst_left
  $inst swapMaster [$db findMaster $master]
  if {$master ne $start} {
    incr resized
  }
}
utl::info FLW 990 [format "%d clock buffers ahead of late edge registers, %d resized, %.3f ns left" \
  [llength $candidates] $resized $worst_left]

# ---------------------------------------------------------------------
# Centre of the top's edge registers
# ---------------------------------------------------------------------
# The flat check holds every register pair across a partition edge to
# 150 ps, not only the means. After routing, the top's edge registers
# of top-route-16 spread from 2.942 to 3.183 ns at slow and from 1.172
# to 1.274 ns at fast, against partition registers at 2.99 and 1.28 ns,
# so the latest missed at slow and the earliest came close at fast.
# The delay cell and the buffer ahead of the top's tree therefore take
# the masters that leave the smallest worst offset once the early
# registers are trimmed. Swapping a master keeps every net, so the
# routed parasitics still hold for each trial.
set root_cell NULL
foreach inst [$block getInsts] {
  if {[string match clkbuf_top_root* [$inst getName]]} {
    set root_cell $inst
  }
}
if {$root_cell eq "NULL"} {
  utl::error FLW 989 "no root buffer ahead of the top's tree"
}
set delay_cell [[[$root_cell findITerm A] getNet] getFirstOutput]
if {$delay_cell ne "NULL"} {
  set delay_cell [$delay_cell getInst]
}
set delay_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1}
if {$delay_cell eq "NULL" || ![string match clkdly_top* [$delay_cell getName]]} {
  set delay_cell $root_cell
  set delay_masters [list [[$root_cell getMaster] getName]]
}
set delay_start [[$delay_cell getMaster] getName]
set root_start  [[$root_cell getMaster] getName]
set best {}
foreach delay_master $delay_masters {
  foreach root_master {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    $delay_cell swapMaster [$db findMaster $delay_master]
    $root_cell swapMaster [$db findMaster $root_master]
    lassign [trim_plan] trims worst_left target_slow target_fast
    utl::info FLW 988 [format "top tree behind %s and %s: %d trims, %.3f ns left" \
      $delay_master $root_master [llength $trims] $worst_left]
    set start [expr {$delay_master eq $delay_start && $root_master eq $root_start}]
    if {$best eq "" || $worst_left < [lindex $best 2] - 0.005 || ($start && $worst_left <= [lindex $best 2] + 0.005)} {
      set best [list $delay_master $root_master $worst_left]
    }
  }
}
lassign $best delay_master root_master
$delay_cell swapMaster [$db findMaster $delay_master]
$root_cell swapMaster [$db findMaster $root_master]
lassign [trim_plan] trims worst_left target_slow target_fast
set ::planned_left $worst_left
set recentred [expr {$delay_master ne $delay_start || $root_master ne $root_start || $resized > 0}]
utl::info FLW 975 [format "clock trim target: %.3f ns slow, %.3f ns fast" $target_slow $target_fast]
utl::info FLW 977 [format "%s and %s ahead of the top's tree, %d edge registers to trim, %.3f ns left" \
  $delay_master $root_master [llength $trims] $worst_left]
utl::info FLW 991 "worst edge register after the trims: $::worst_edge"

# ---------------------------------------------------------------------
# Capture trims
# ---------------------------------------------------------------------

# Rerouting after the ECO moved the compare's paths by up to 40 ps
# (top-route-19, where stage_bin[17] was left untrimmed and missed by
# 7 ps), so the capture trims aim higher than the repair's margin.
set ::capture_margin [expr {[info exists ::env(VTX_ECO_CAPTURE_MARGIN)] ? $::env(VTX_ECO_CAPTURE_MARGIN) : 0.08}]
set capture [capture_trims $::capture_margin]
utl::info FLW 992 "[llength $capture] capture registers to trim for setup"
set trims [concat $trims $capture]
if {$setup >= $setup_margin && $hold >= 0 && [llength $trims] == 0 && !$recentred} {
  utl::info FLW 972 "nothing to repair after routing"
  return
}
report_checks -path_delay max -group_path_count 3 -format end


# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
# Only cells are resized and inputs swapped, so that the routed nets
# around them stay. Every other cell is locked while the resized ones
# are legalised, and unlocked afterwards. A repair that stops with an
# error leaves the database half changed, so the routed database of
# before the ECO then goes on unchanged.
proc eco_repair {block setup_margin trims pins_before masters} {
  global_route -start_incremental

  apply_trims $trims clkeco_trim clknet_eco_trim
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_size_down -skip_last_gasp

  # A second round of capture trims for what resizing left
  set again [capture_trims $::capture_margin]
  utl::info FLW 993 "[llength $again] capture registers trimmed again after resizing"
  if {[llength $again] > 0} {
    apply_trims $again clkeco_trim clknet_eco_trim
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -skip_size_down -skip_last_gasp
  }
  if {[sta::worst_slack -min] < 0.03} {
    repair_timing -hold -hold_margin 0.03
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of the nets whose pins changed or moved are routed again
  set changed 0
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  utl::info FLW 973 "$changed nets changed by the ECO"

  global_route -end_incremental
  detailed_route {*}$::all_args
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$::all_args
  }
  global_connect
}

if {[catch {eco_repair $block $setup_margin $trims $pins_before $masters} message]} {
  utl::warn FLW 974 "ECO stopped ($message), so the routed database goes on unchanged"
  file copy -force $::env(RESULTS_DIR)/5_2_route_pre_eco.odb $::env(RESULTS_DIR)/5_2_route.odb
  exit 0
}

eco_timing "after the ECO" $::env(RESULTS_DIR)/5_2_route_eco
report_checks -path_delay max -group_path_count 3 -format end

# ---------------------------------------------------------------------
# Trim check
# ---------------------------------------------------------------------
# A trim cell's delay depends on the wire that legalisation leaves it.
# In top-route-29 the pair ahead of u_merge.peak[204] was placed 58 um
# apart, and its sg13g2_dlygate4sd2_1 gave 0.407 ns against 0.292 ns in
# the plan, so the register came 0.191 ns late at slow and failed the
# flat check. Every top edge register that its trims left later than
# the plan's worst offset loses the trim cell at its clock pin, where
# that lowers its worst offset and its own paths keep their margins.
proc trim_check {block} {
  trim_plan
  unset_timing_derate
  set candidates {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [$inst getName]
    if {![dict exists $::edge_errors $name]} {
      continue
    }
    lassign [dict get $::edge_errors $name] error_slow error_fast
    set worst [expr {max(abs($error_slow), abs($error_fast))}]
    if {max($error_slow, $error_fast) <= $::planned_left} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkeco_trim* [[$driver getInst] getName]]
        || [llength [$clock_net getITerms]] != 2} {
      continue
    }
    set trim [[$driver getInst] getName]
    set delay_slow [expr {[get_property [get_pins $trim/X] arrival_max_rise] - [get_property [get_pins $trim/A] arrival_max_rise]}]
    set delay_fast [expr {[get_property [get_pins $trim/X] arrival_min_rise] - [get_property [get_pins $trim/A] arrival_min_rise]}]
    set left [expr {max(abs($error_slow - $delay_slow), abs($error_fast - $delay_fast))}]
    if {$left <= $worst - 0.02} {
      lappend candidates [list $cell $inst $driver $delay_slow $delay_fast \
        [format "%+.3f ns slow, %+.3f ns fast, %.3f ns left" $error_slow $error_fast $left]]
    }
  }

  # Margins of the register's own paths, with the derates back
  set ::clock_tree_built 1
  source [file join $::env(VTX_TOP_SDC_DIR) flow.sdc]
  set_propagated_clock [all_clocks]
  set removals {}
  foreach candidate $candidates {
    lassign $candidate cell inst driver delay_slow delay_fast note
    set setup [get_property [get_pins $cell/D] slack_max]
    set hold  [get_property [get_pins $cell/Q] slack_min]
    if {$setup - 1.05 * $delay_slow < $::eco_setup_margin || $hold - 1.05 * $delay_fast < 0.03} {
      continue
    }
    lappend removals [list $inst $driver]
    utl::info FLW 996 "[$inst getName]: [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) removed, $note"
  }
  if {[llength $removals] == 0} {
    return 0
  }

  set pins_before [net_pins $block]
  global_route -start_incremental
  foreach removal $removals {
    lassign $removal inst driver
    set clock_pin [$inst findITerm CLK]
    set trim_net  [$clock_pin getNet]
    set feed      [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $trim_net
    $clock_pin connect $feed
  }
  dict for {name pins} [net_pins $block] {
    if {[dict get $pins_before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$::all_args
  }
  global_connect
  return [llength $removals]
}

if {[catch {trim_check $block} removed]} {
  utl::warn FLW 997 "trim check stopped ($removed), so the database of the ECO goes on"
  file copy -force $::env(RESULTS_DIR)/5_2_route_eco.odb $::env(RESULTS_DIR)/5_2_route.odb
  exit 0
}
utl::info FLW 998 "$removed trim cells removed by the trim check"
if {$removed > 0} {
  eco_timing "after the trim check" $::env(RESULTS_DIR)/5_2_route_check
  report_checks -path_delay max -group_path_count 3 -format end
}
