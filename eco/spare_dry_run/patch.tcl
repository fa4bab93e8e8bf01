# =====================================================================
# patch.tcl: spare inverter pair patched into one routed net
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VTX_SPARE_BASE)/6_final.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------
# A group lies in the east column when a macro stands west of it in the
# same rows, and in a band when macros stand both above and below it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

proc group_area {x y} {
  set above 0
  set below 0
  foreach box $::macros {
    if {$y >= [$box yMin] && $y <= [$box yMax] && $x > [$box xMax]} {
      return east
    }
    if {[$box yMin] > $y} {
      set above 1
    }
    if {[$box yMax] < $y} {
      set below 1
    }
  }
  if {$above && $below} {
    return band
  }
  return north
}

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_inv0$} [$inst getName] -> group]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set groups $group [list $x $y [group_area $x $y]]
  }
}
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] x y area
  utl::info FLW 1000 [format "%s at (%.2f, %.2f) um in the %s" $group \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $area]
}

# ---------------------------------------------------------------------
# Load pin
# ---------------------------------------------------------------------
# Candidates are inputs of combinational cells within VTX_SPARE_REACH
# of a band group, on plain signal nets of at most five pins driven by
# a standard cell, with no partition pin. Setup slack must exceed
# VTX_SPARE_SETUP and hold slack VTX_SPARE_HOLD. An unconstrained pin
# reads a slack above the period and is left out, because its path may
# be false in some mode. The pin with the most setup slack is taken.
set period [expr {1e30}]
foreach clock [all_clocks] {
  set period [expr {min($period, [get_property $clock period])}]
}
set reach [expr {$::env(VTX_SPARE_REACH) * $dbu}]

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [string match spare_* $name]
      || [regexp {dfr|sdf|dll|dlh|lgcp|tie|antenna|fill} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  set distance 1e30
  dict for {group place} $groups {
    lassign $place group_x group_y
    set d [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $group
    }
  }
  if {$distance > $reach || [lindex [dict get $groups $nearest] 2] ne "band"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 5} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
      continue
    }
    set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {$setup >= $period || $setup < $::env(VTX_SPARE_SETUP) || $hold < $::env(VTX_SPARE_HOLD)} {
      continue
    }
    lappend candidates [list $iterm $nearest $setup $hold [expr {$distance / $dbu}]]
  }
}
if {[llength $candidates] == 0} {
  utl::error FLW 1001 "no load pin within reach of a band group meets the slack limits"
}
set candidates [lsort -real -decreasing -index 2 $candidates]
foreach candidate [lrange $candidates 0 4] {
  lassign $candidate iterm group setup hold distance
  utl::info FLW 1002 [format "candidate %s/%s on %s: setup %.3f ns, hold %.3f ns, %.1f um from %s" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] \
    $setup $hold $distance $group]
}
lassign [lindex $candidates 0] load group setup hold distance

# A run can name another group in VTX_SPARE_GROUP, so that the patch
# must cross a macro strip
if {[info exists ::env(VTX_SPARE_GROUP)] && $::env(VTX_SPARE_GROUP) ne ""} {
  set group $::env(VTX_SPARE_GROUP)
  lassign [dict get $groups $group] group_x group_y
  lassign [[$load getInst] getLocation] x y
  set distance [expr {hypot($x - $group_x, $y - $group_y) / $dbu}]
}
set net [$load getNet]
set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
utl::info FLW 1003 [format "load %s on %s (%d pins), setup %.3f ns, hold %.3f ns, group %s %.1f um away" \
  $load_name [$net getName] [llength [$net getITerms]] $setup $hold $group $distance]
report_checks -through [sta::find_pin $load_name] -path_delay max -format full_clock_expanded
report_checks -through [sta::find_pin $load_name] -path_delay min -format full_clock_expanded

# ---------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------
# The patch follows the global router's incremental mode, so that only
# the nets whose pins change get new guides.
source $::env(FASTROUTE_TCL)
source [file join $::env(VTX_ROOT) flow common route_layers.tcl]
set start [clock milliseconds]
global_route -start_incremental

set first  [$block findInst ${group}_inv0]
set second [$block findInst ${group}_inv1]
set tie    [[$first findITerm A] getNet]

foreach inst [list $first $second] {
  $inst setDoNotTouch 0
}
$tie setDoNotTouch 0
[$first findITerm A] disconnect
[$second findITerm A] disconnect

set middle [odb::dbNet_create $block ${group}_patch_middle]
set output [odb::dbNet_create $block ${group}_patch_output]
$load disconnect
[$first findITerm A] connect $net
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $output
$load connect $output

set touched [list $net $tie $middle $output]
foreach touched_net $touched {
  set wire [$touched_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1005 "[$net getName] -> ${group}_inv0 -> [$middle getName] -> ${group}_inv1 -> [$output getName] -> $load_name"

global_route -end_incremental
set routed [clock milliseconds]

# ---------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------
# A fresh router session holds the existing wires of the clock nets to
# their non-default spacing, which the routed partition keeps only to
# the LEF's in about a hundred places. It then rerouted 48 untouched
# nets across the partition, and one of them broke an antenna rule
# (spare-dry-1). The rules of untouched nets are therefore lifted for
# this route and put back before the database is written.
set lifted {}
foreach held [$block getNets] {
  set rule [$held getNonDefaultRule]
  if {$rule ne "NULL" && [lsearch -exact $touched $held] < 0} {
    lappend lifted $held $rule
    $held setNonDefaultRule NULL
  }
}
utl::info FLW 1008 "[expr {[llength $lifted] / 2}] non-default rules lifted for the route"

# Same switches as the flow's route step
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_patch_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
set detailed [clock milliseconds]
foreach {held rule} $lifted {
  $held setNonDefaultRule $rule
}

utl::info FLW 1006 [format "global route %.1f s, detailed route %.1f s" \
  [expr {($routed - $start) / 1000.0}] [expr {($detailed - $routed) / 1000.0}]]

check_antennas -report_file $::env(REPORTS_DIR)/6_0_patch_antennas.log
if {![design_is_routed]} {
  utl::error FLW 1007 "unrouted nets left after the patch"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
