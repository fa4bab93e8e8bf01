# =====================================================================
# scan_stitch.tcl: scan chains stitched by placed location
# =====================================================================

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Optional instance patterns: flops kept off the chains, and the first
# stages of synchronizers
set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set exclude $::env(SCAN_EXCLUDE)
}
set sync_first {}
if {[info exists ::env(SCAN_SYNC_FIRST)]} {
  set sync_first $::env(SCAN_SYNC_FIRST)
}

# Chains start at the scan_in ports, unless the caller has set
# chain_starts to one net a chain

# ---------------------------------------------------------------------
# Nets
# ---------------------------------------------------------------------
proc is_buffer {master} {
  set cells [get_lib_cells -quiet */[$master getName]]
  return [expr {[llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer]}]
}

proc buffer_pins {inst} {
  set input  NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

# Follows an input port's net through the buffers that port buffering
# put behind it.
proc net_behind_input {block port} {
  set net [[$block findBTerm $port] getNet]
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer [$inst getMaster]]} {
      break
    }
    set net [[lindex [buffer_pins $inst] 1] getNet]
  }
  return $net
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name [string map {/ _} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    set net [odb::dbNet_create $block scan_$name]
    $iterm connect $net
  }
  return $net
}

# Removes the cells that drove a net which has lost its last load, and
# the buffers behind them that are left without a load in turn. These
# are the tie that held a port low in the RTL, or the repeaters that
# placement put between a partition's scan output and its port.
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      lappend drivers [$iterm getInst]
    }
    if {[llength $drivers] > 1} {
      return
    }
    set inst  [lindex $drivers 0]
    set input NULL
    if {$inst ne ""} {
      set input [lindex [buffer_pins $inst] 0]
      if {$input ne "NULL" && ![is_buffer [$inst getMaster]]} {
        return
      }
    }
    set next NULL
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbNet_destroy $net
    if {$inst ne ""} {
      odb::dbInst_destroy $inst
    }
    set net $next
  }
}

# Drives a scan output port from the net of a chain's last flop. An
# output buffer already in front of the port is reused, otherwise one
# is added beside the flop. What drove the port before is removed once
# it drives nothing.
proc drive_output {block port from_net last buffer_master} {
  set port_net [[$block findBTerm $port] getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set tie NULL
  if {$driver ne "NULL" && [is_buffer [[$driver getInst] getMaster]]} {
    set input [lindex [buffer_pins [$driver getInst]] 0]
    set old_net [$input getNet]
    $input disconnect
    $input connect $from_net
    drop_unloaded $old_net
  } else {
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      $driver disconnect
    }
    set master [[ord::get_db] findMaster $buffer_master]
    set buffer [odb::dbInst_create $block $master scan_out_buffer_[string map {[ _ ] {}} $port]]
    lassign [buffer_pins $buffer] input output
    $input connect $from_net
    $output connect $port_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  }
  if {$tie ne "NULL"} {
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
}

# ---------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set skip 0
  foreach pattern $exclude {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {!$skip} {
    lappend flops $inst
  }
}

# A synchronizer's first stage travels with the flop that it drives, so
# that it never ends a chain and its output reaches nothing else.
set partner {}
foreach inst $flops {
  if {$sync_first eq "" || ![string match $sync_first [$inst getName]]} {
    continue
  }
  set sinks [[[$inst findITerm Q] getNet] getITerms]
  set second {}
  foreach iterm $sinks {
    if {[$iterm isInputSignal] && [lsearch -exact $flops [$iterm getInst]] >= 0} {
      lappend second [$iterm getInst]
    }
  }
  if {[llength $second] != 1} {
    utl::error FLW 921 "Synchronizer stage [$inst getName] drives [llength $second] flops"
  }
  dict set partner $inst [lindex $second 0]
}
set seconds [dict values $partner]

# Units to order: a flop, or a first stage and its second stage
set units {}
foreach inst $flops {
  if {[lsearch -exact $seconds $inst] >= 0} {
    continue
  }
  set members [list $inst]
  if {[dict exists $partner $inst]} {
    lappend members [dict get $partner $inst]
  }
  lassign [$inst getLocation] x y
  lappend units [list $x $y $members]
}

# ---------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------
# Each chain takes a slab of the die, west to east, with an equal share
# of the flops. It runs south along the west half of its slab and back
# north along the east half, in strips of a few rows, so that both ends
# lie at the north edge with the scan pins.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip [expr {4 * $row_height}]

proc serpentine {units strip north_first} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {$y / $strip}]
    if {$north_first} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

proc split_even {items parts} {
  set result {}
  set total [llength $items]
  set start 0
  for {set k 1} {$k <= $parts} {incr k} {
    set end [expr {($total * $k) / $parts}]
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

set by_x [lsort -integer -index 0 $units]
set chain_units {}
foreach slab [split_even $by_x $chains] {
  lassign [split_even $slab 2] down up
  lappend chain_units [concat [serpentine $down $strip 1] [serpentine $up $strip 0]]
}

# A caller's chain_firsts and chain_lasts name the flop that must open
# or close each chain. It leaves the chain that its place gave it.
proc take_unit {inst} {
  upvar chain_units chain_units chains chains
  set taken {}
  for {set j 0} {$j < $chains} {incr j} {
    set kept {}
    foreach unit [lindex $chain_units $j] {
      if {[lsearch -exact [lindex $unit 2] $inst] < 0} {
        lappend kept $unit
      } else {
        set taken $unit
      }
    }
    lset chain_units $j $kept
  }
  if {$taken eq ""} {
    utl::error FLW 928 "[$inst getName] is not a scan flop of any chain"
  }
  return $taken
}

if {[info exists chain_firsts]} {
  for {set k 0} {$k < $chains} {incr k} {
    set unit [take_unit [lindex $chain_firsts $k]]
    lset chain_units $k [concat [list $unit] [lindex $chain_units $k]]
  }
}
if {[info exists chain_lasts]} {
  for {set k 0} {$k < $chains} {incr k} {
    set unit [take_unit [lindex $chain_lasts $k]]
    lset chain_units $k [concat [lindex $chain_units $k] [list $unit]]
  }
}

# ---------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------
set scan_enable [net_behind_input $block scan_en]
foreach inst $flops {
  [$inst findITerm SCE] connect $scan_enable
}

set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  if {[info exists chain_starts]} {
    set previous [lindex $chain_starts $k]
  } else {
    set previous [net_behind_input $block "scan_in\[$k\]"]
  }
  set count 0
  set wire 0
  set last NULL
  foreach unit [lindex $chain_units $k] {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $block [$inst findITerm Q]]
      incr count
      if {$last ne "NULL"} {
        lassign [$last getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set last $inst
    }
  }
  drive_output $block "scan_out\[$k\]" $previous $last $::env(SCAN_BUFFER)
  lappend lengths $count
  utl::info FLW 922 [format "Scan chain %d: %d flops, %.0f um between flops" $k $count \
    [expr {double($wire) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}
utl::info FLW 923 "Scan chains stitched: [llength $flops] flops, lengths $lengths"
