# =====================================================================
# scan.tcl: top scan segments behind the partition chains
# =====================================================================

# Chain k enters scan_in[k mod 2] of partition k/2 straight from
# scan_in[k], as the RTL wires it, and runs from that partition's
# scan_out[k mod 2] through top segment k to scan_out[k]. Only the
# output ports lose their RTL connection.
set block  [ord::get_db_block]
set common [file join $::env(VTX_ROOT) flow common]

# ---------------------------------------------------------------------
# Partitions by query
# ---------------------------------------------------------------------
set partition_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vtx_part"} {
    lappend partition_names [$inst getName]
  }
}
set partition_names [lsort -dictionary $partition_names]
set chains $::env(SCAN_CHAINS)
if {$chains != 2 * [llength $partition_names]} {
  error "$chains chains for [llength $partition_names] partitions of two chains each"
}

# ---------------------------------------------------------------------
# TAP registers off the chains
# ---------------------------------------------------------------------
# The TAP's flops run on tck, and the chains shift on clk, so they stay
# off the chains with their scan inputs tied low.
set tie_master [[ord::get_db] findMaster [lindex $::env(SCAN_TIE_LOW) 0]]
set tie_pin    [lindex $::env(SCAN_TIE_LOW) 1]
set tie        [odb::dbInst_create $block $tie_master scan_off_tie]
set tie_net    [odb::dbNet_create $block scan_off]
[$tie findITerm $tie_pin] connect $tie_net

set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] eq "NULL"} {
    continue
  }
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      [$inst findITerm SCE] connect $tie_net
      [$inst findITerm SCD] connect $tie_net
      if {$held == 0} {
        $tie setLocation {*}[$inst getLocation]
        $tie setPlacementStatus PLACED
      }
      incr held
      break
    }
  }
}
puts "scan inputs tied low on $held registers off the chains"

# ---------------------------------------------------------------------
# Segment starts at the partition outputs
# ---------------------------------------------------------------------
# Placement's repeaters between a partition output and its port stay on
# the net here. Once the port's buffer is moved onto the segment's end
# they drive nothing, and the stitch removes them.
set chain_starts {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set part    [$block findInst [lindex $partition_names [expr {$chain / 2}]]]
  set pin_out [$part findITerm "scan_out\[[expr {$chain % 2}]\]"]
  set net_out [$pin_out getNet]
  if {$net_out eq "NULL" || [llength [$net_out getBTerms]] > 0} {
    $pin_out disconnect
    set net_out [odb::dbNet_create $block "scan_part_out_$chain"]
    $pin_out connect $net_out
  }
  lappend chain_starts $net_out
}

# ---------------------------------------------------------------------
# First flop of each segment
# ---------------------------------------------------------------------
# The pair from a partition's last chain register into the segment's
# first flop is a boundary path, held to the same clock skew as the
# functional ones. Each segment therefore starts at the spine register
# nearest to the partition's scan output, which sits on the tree
# balanced to the partition's edge registers, rather than at whatever
# flop the order by location puts first.
set chain_firsts {}
set spine_flops {}
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_SEGMENT_FIRST) [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend spine_flops $inst
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set part  [$block findInst [lindex $partition_names [expr {$chain / 2}]]]
  set box   [[$part findITerm "scan_out\[[expr {$chain % 2}]\]"] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest NULL
  set best 0
  foreach inst $spine_flops {
    if {[lsearch -exact $chain_firsts $inst] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  if {$nearest eq "NULL"} {
    utl::error FLW 926 "No flop matching $::env(SCAN_SEGMENT_FIRST) left to start chain $chain"
  }
  lappend chain_firsts $nearest
  utl::info FLW 927 [format "Chain %d starts at %s, %.0f um from the partition's scan output" $chain \
    [$nearest getName] [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}

# ---------------------------------------------------------------------
# Top segments
# ---------------------------------------------------------------------
source [file join $common scan_stitch.tcl]

# ---------------------------------------------------------------------
# Scan outputs held low outside shift
# ---------------------------------------------------------------------
# A chain can end on a register without a reset, so in functional mode
# scan_out would be unknown after reset. An AND with scan_en ahead of
# each output buffer holds the port low unless the chains shift. The
# gate stands beside the last flop, to keep the long wire to the port
# off that flop's own net.
set gate_master [[ord::get_db] findMaster [lindex $::env(SCAN_OUT_GATE) 0]]
lassign [lrange $::env(SCAN_OUT_GATE) 1 end] gate_data gate_enable gate_out
set enable_net [[[$block findInst [lindex $partition_names 0]] findITerm scan_en] getNet]

for {set chain 0} {$chain < $chains} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer_in NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer_in [lindex [buffer_pins [$iterm getInst]] 0]
    }
  }
  if {$buffer_in eq "NULL"} {
    error "scan_out\[$chain\] has no buffer after stitching"
  }
  set segment_end [$buffer_in getNet]
  set last NULL
  foreach iterm [$segment_end getITerms] {
    if {[$iterm isOutputSignal]} {
      set last [$iterm getInst]
    }
  }

  set gate     [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  set gate_net [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm $gate_data] connect $segment_end
  [$gate findITerm $gate_enable] connect $enable_net
  [$gate findITerm $gate_out] connect $gate_net
  $buffer_in disconnect
  $buffer_in connect $gate_net
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
}
puts "scan outputs gated by scan_en on $chains chains"

# ---------------------------------------------------------------------
# Inputs without a driver, buffers without a load
# ---------------------------------------------------------------------
# The stitch moves nets that placement had already buffered, and the
# resizer would take a cell left on a dead net as it stands. The step
# stops on any instance input whose net has no driver and on any
# buffer that drives nothing.
set net_state {}
foreach net [$block getNets] {
  set driven 0
  set loaded 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driven 1
    } else {
      set loaded 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    }
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  dict set net_state [$net getId] [list $driven $loaded]
}

set buffer_masters {}
set undriven {}
set unloaded {}
set inputs   0
set buffers  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr inputs
    set net [$iterm getNet]
    if {$net eq "NULL" || ![lindex [dict get $net_state [$net getId]] 0]} {
      lappend undriven "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![dict exists $buffer_masters [$master getName]]} {
    dict set buffer_masters [$master getName] [is_buffer $master]
  }
  if {[dict get $buffer_masters [$master getName]]} {
    incr buffers
    set net [[lindex [buffer_pins $inst] 1] getNet]
    if {$net eq "NULL" || ![lindex [dict get $net_state [$net getId]] 1]} {
      lappend unloaded [$inst getName]
    }
  }
}
if {[llength $undriven] || [llength $unloaded]} {
  utl::error FLW 924 "After the scan stitch [llength $undriven] inputs have no driver\
    ([lrange $undriven 0 9]) and [llength $unloaded] buffers no load ([lrange $unloaded 0 9])"
}
utl::info FLW 925 "After the scan stitch all $inputs instance inputs have a driver and all $buffers buffers a load"

source [file join $common connect_supplies.tcl]
