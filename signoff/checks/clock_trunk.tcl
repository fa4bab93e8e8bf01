# =====================================================================
# clock_trunk.tcl: clock trunk current and routing rule to partitions
# =====================================================================

set supply   $::env(TRUNK_SUPPLY)
set period   $::env(TRUNK_PERIOD_NS)
set margin   1.25
set derate   0.6
set failures {}

puts "clock trunks from the clock port to: $::env(TRUNK_SINKS)"
puts "layout     $::env(TRUNK_LAYOUT)"
puts "parasitics $::env(TRUNK_SPEF)"
puts "partition  $::env(TRUNK_PART_LAYOUT) and $::env(TRUNK_PART_SPEF)"

# ---------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------
foreach lib $::env(TRUNK_LIBS) {
  read_liberty $lib
}
read_db $::env(TRUNK_LAYOUT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set part_db [odb::dbDatabase_create]
odb::read_db $part_db $::env(TRUNK_PART_LAYOUT)
set part_block [[$part_db getChip] getBlock]

# ---------------------------------------------------------------------
# DC limits of the technology LEF, mA per um of width or per cut
# ---------------------------------------------------------------------
set limit {}
set layer_name ""
set lef [open $::env(TRUNK_TECH_LEF) r]
while {[gets $lef line] >= 0} {
  regsub {#.*} $line "" line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {DCCURRENTDENSITY} $line]} {
    if {![regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      puts "CHECK FAIL clock_trunk: layer $layer_name has a DCCURRENTDENSITY form this check does not read"
      exit 1
    }
    dict set limit $layer_name $value
  }
}
close $lef

# ---------------------------------------------------------------------
# Extracted capacitance of named nets, in farads
# ---------------------------------------------------------------------
proc spef_caps {path names} {
  set wanted {}
  foreach name $names {
    dict set wanted [string map {\\ {}} $name] 1
  }
  set caps {}
  set index {}
  set unit  ""
  set spef [open $path r]
  while {[gets $spef line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value scale]} {
      set unit [expr {$value * [dict get {PF 1e-12 FF 1e-15} [string toupper $scale]]}]
    } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> token name]} {
      dict set index $token [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> token value]} {
      set name [string map {\\ {}} [expr {[dict exists $index $token] ? [dict get $index $token] : $token}]]
      if {[dict exists $wanted $name]} {
        dict set caps $name [expr {$value * $unit}]
      }
    }
  }
  close $spef
  return $caps
}

proc pin_cap {master pin} {
  set lib_pin [get_lib_pins -quiet $master/$pin]
  if {[llength $lib_pin] == 0} {
    return ""
  }
  return [expr {[get_property $lib_pin capacitance] * 1e-12}]
}

# ---------------------------------------------------------------------
# Trunk nets, traced back from each sink through buffers to the port
# ---------------------------------------------------------------------
set trunk {}
set routes {}
foreach sink $::env(TRUNK_SINKS) {
  set inst [$block findInst [file dirname $sink]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $sink]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend failures "$sink is not connected"
    continue
  }
  set reason "no port within 64 nets"
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net ni $trunk} {
      lappend trunk $net
    }
    dict lappend routes $sink $net
    if {[llength [$net getBTerms]] > 0} {
      set reason ""
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set reason "[$net getName] has no driver"
      break
    }
    set inputs {}
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      set reason "the trunk passes through [[$driver getInst] getName], which has [llength $inputs] inputs"
      break
    }
    set iterm [lindex $inputs 0]
  }
  if {$reason ne ""} {
    lappend failures "$sink: $reason"
  }
}
if {[llength $trunk] == 0} {
  puts "CHECK FAIL clock_trunk: no trunk net found; [join $failures {; }]"
  exit 1
}

# ---------------------------------------------------------------------
# Capacitance: wire, loads, and each partition's own net behind its pin
# ---------------------------------------------------------------------
set wire_caps {}
set inner_caps {}
if {![file exists $::env(TRUNK_SPEF)]} {
  lappend failures "no parasitics at $::env(TRUNK_SPEF)"
} else {
  set wire_caps [spef_caps $::env(TRUNK_SPEF) [lmap net $trunk {$net getName}]]
}

set inner_pins {}
foreach net $trunk {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] && \
        [pin_cap [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]] eq ""} {
      lappend inner_pins [[$iterm getMTerm] getName]
    }
  }
}
set inner_nets {}
foreach pin [lsort -unique $inner_pins] {
  set bterm [$part_block findBTerm $pin]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "the partition has no net on its pin $pin"
    continue
  }
  dict set inner_nets $pin [$bterm getNet]
}
if {[dict size $inner_nets] > 0} {
  if {![file exists $::env(TRUNK_PART_SPEF)]} {
    lappend failures "no parasitics at $::env(TRUNK_PART_SPEF)"
  } else {
    set inner_wire [spef_caps $::env(TRUNK_PART_SPEF) [lmap net [dict values $inner_nets] {$net getName}]]
    dict for {pin net} $inner_nets {
      set cap [expr {[dict exists $inner_wire [$net getName]] ? [dict get $inner_wire [$net getName]] : ""}]
      if {$cap eq ""} {
        lappend failures "no extracted capacitance of the partition's net [$net getName]"
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set cap [expr {$cap + [pin_cap [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
        }
      }
      dict set inner_caps $pin $cap
    }
  }
}

# ---------------------------------------------------------------------
# Each trunk net: current, narrowest wire and via, routing rule
# ---------------------------------------------------------------------
# Before routing, the rule is judged on every layer that it defines
proc routing_rule {net layers} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return [list "none" 0 0]
  }
  if {[llength $layers] == 0} {
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING" && [$rule getLayerRule $layer] ne "NULL"} {
        lappend layers $layer
      }
    }
  }
  set width_ratio   ""
  set spacing_ratio ""
  foreach layer $layers {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      return [list [$rule getName] 0 0]
    }
    set width   [expr {double([$layer_rule getWidth]) / [$layer getWidth]}]
    set spacing [expr {double([$layer_rule getSpacing]) / [$layer getSpacing]}]
    set width_ratio   [expr {$width_ratio eq "" ? $width : min($width_ratio, $width)}]
    set spacing_ratio [expr {$spacing_ratio eq "" ? $spacing : min($spacing_ratio, $spacing)}]
  }
  if {$width_ratio eq ""} {
    return [list [$rule getName] 0 0]
  }
  return [list [$rule getName] $width_ratio $spacing_ratio]
}

puts [format "current at %.2f times, C x %.2f V / %.3f ns; limit %.0f%% of the LEF's DC limit" \
  $margin $supply $period [expr {100 * $derate}]]
puts [format "%-28s %8s %8s %8s %8s  %-24s %-18s %s" net wire_pF load_pF part_pF mA \
  "narrowest wire" "fewest cuts" "rule (width, spacing)"]

set currents {}
set uses {}
foreach net $trunk {
  set name [$net getName]
  set wire_cap [expr {[dict exists $wire_caps $name] ? [dict get $wire_caps $name] : 0.0}]
  if {![dict exists $wire_caps $name] && [file exists $::env(TRUNK_SPEF)]} {
    lappend failures "no extracted capacitance of $name"
  }
  set load_cap  0.0
  set inner_cap 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin    [[$iterm getMTerm] getName]
    set cap    [pin_cap [$master getName] $pin]
    if {$cap ne ""} {
      set load_cap [expr {$load_cap + $cap}]
    } elseif {[dict exists $inner_caps $pin]} {
      set inner_cap [expr {$inner_cap + [dict get $inner_caps $pin]}]
    } else {
      lappend failures "no capacitance for [[$iterm getInst] getName]/$pin"
    }
  }
  set milliamps [expr {1000.0 * $margin * ($wire_cap + $load_cap + $inner_cap) * $supply / ($period * 1e-9)}]

  # Wire shapes and vias as routed. Every shape is taken to carry the
  # net's whole current, and a wire's width is the smaller side of its
  # rectangle, so a jog shorter than it is wide reads narrow.
  set worst_use  0.0
  set narrowest  ""
  set fewest     ""
  set shapes     0
  set layers     {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set path_iterator [odb::dbWirePathItr]
    set path          [odb::dbWirePath]
    set path_shape    [odb::dbWirePathShape]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        incr shapes
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set cuts 0
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "CUT"} {
              incr cuts
              set layer [[$box getTechLayer] getName]
            }
          }
          set use [expr {$milliamps / ($cuts * $derate * [dict get $limit $layer])}]
          if {$use >= $worst_use} {
            set worst_use $use
          }
          if {$fewest eq "" || $cuts < [lindex $fewest 1]} {
            set fewest [list $layer $cuts]
          }
        } else {
          set layer [[$shape getTechLayer] getName]
          if {[$shape getTechLayer] ni $layers} {
            lappend layers [$shape getTechLayer]
          }
          set width [expr {double(min([$shape getDX], [$shape getDY])) / $dbu}]
          set use   [expr {$milliamps / ($width * $derate * [dict get $limit $layer])}]
          if {$use >= $worst_use} {
            set worst_use $use
          }
          if {$narrowest eq "" || $width < [lindex $narrowest 1]} {
            set narrowest [list $layer $width]
          }
        }
      }
    }
  }
  if {$shapes == 0} {
    lappend failures "$name is not routed"
  } elseif {$worst_use > 1.0} {
    lappend failures [format "%s at %.0f%% of the derated limit" $name [expr {100 * $worst_use}]]
  }

  lassign [routing_rule $net $layers] rule width_ratio spacing_ratio
  if {$width_ratio < 1.99 || $spacing_ratio < 1.99} {
    lappend failures "$name has rule $rule, not double width and spacing"
  }

  dict set currents $name $milliamps
  dict set uses $name $worst_use

  puts [format "%-28s %8.4f %8.4f %8.4f %8.3f  %-24s %-18s %s (%.2f, %.2f)  use %.0f%%" \
    $name [expr {$wire_cap * 1e12}] [expr {$load_cap * 1e12}] [expr {$inner_cap * 1e12}] $milliamps \
    [expr {$narrowest eq "" ? "-" : [format "%s %.3f um" {*}$narrowest]}] \
    [expr {$fewest eq "" ? "-" : [format "%s %d cuts" {*}$fewest]}] \
    $rule $width_ratio $spacing_ratio [expr {100 * $worst_use}]]
}

# ---------------------------------------------------------------------
# Each trunk from the root to its sink
# ---------------------------------------------------------------------
puts ""
puts "trunk of each sink, root first: nets, largest average current and use of the derated limit"
puts [format "%-16s %4s %8s %6s  %s" sink nets mA use "nets from the root"]
dict for {sink nets} $routes {
  set names [lreverse [lmap net $nets {$net getName}]]
  set largest 0.0
  set use     0.0
  foreach name $names {
    if {[dict exists $currents $name]} {
      set largest [expr {max($largest, [dict get $currents $name])}]
      set use     [expr {max($use, [dict get $uses $name])}]
    }
  }
  puts [format "%-16s %4d %8.3f %5.0f%%  %s" $sink [llength $names] $largest [expr {100 * $use}] [join $names " > "]]
}
puts ""

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------
if {[llength $failures] > 0} {
  puts "CHECK FAIL clock_trunk: [join $failures {; }]"
  exit 1
}
puts "CHECK PASS clock_trunk: [llength $trunk] trunk nets within the derated limit, double width and spacing"
exit 0
