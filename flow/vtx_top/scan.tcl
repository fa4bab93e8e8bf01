# =====================================================================
# scan.tcl: top scan segments ahead of the partition chains
# =====================================================================

# Chain k runs from scan_in[k] through top segment k into scan_in[k mod
# 2] of partition k/2, whose scan_out[k mod 2] drives scan_out[k]. The
# RTL wires each partition chain straight to its ports. The partition's
# scan outputs are moved onto nets of their own, the common stitch
# script then builds each top segment from port to port, and finally the
# segment's end is moved from the output port onto the partition's scan
# input, and the output port onto the partition's scan output.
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
# They hold the test set-up while the chains shift, so their scan
# inputs are tied low.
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
# Partition chains off the output ports
# ---------------------------------------------------------------------
set partition_in  {}
set partition_out {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set part  [$block findInst [lindex $partition_names [expr {$chain / 2}]]]
  set local [expr {$chain % 2}]

  set pin_out [$part findITerm "scan_out\[$local\]"]
  $pin_out disconnect
  set net_out [odb::dbNet_create $block "scan_part_out_$chain"]
  $pin_out connect $net_out

  lappend partition_in  [$part findITerm "scan_in\[$local\]"]
  lappend partition_out $net_out
}

# ---------------------------------------------------------------------
# Top segments
# ---------------------------------------------------------------------
source [file join $common scan_stitch.tcl]

# ---------------------------------------------------------------------
# Segment ends onto the partitions
# ---------------------------------------------------------------------
for {set chain 0} {$chain < $chains} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL"} {
    error "scan_out\[$chain\] has no driver after stitching"
  }
  set buffer_in NULL
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      set buffer_in $iterm
    }
  }
  set segment_end [$buffer_in getNet]
  $buffer_in disconnect
  $buffer_in connect [lindex $partition_out $chain]

  set pin_in [lindex $partition_in $chain]
  $pin_in disconnect
  $pin_in connect $segment_end
}

# ---------------------------------------------------------------------
# Scan outputs held low outside shift
# ---------------------------------------------------------------------
# Each partition chain ends on a register without a reset, so in
# functional mode scan_out would be unknown after reset. An AND with
# scan_en ahead of each output buffer holds the port low unless the
# chains shift.
set gate_master [[ord::get_db] findMaster [lindex $::env(SCAN_OUT_GATE) 0]]
lassign [lrange $::env(SCAN_OUT_GATE) 1 end] gate_data gate_enable gate_out
set enable_net [[[$block findInst [lindex $partition_names 0]] findITerm scan_en] getNet]

for {set chain 0} {$chain < $chains} {incr chain} {
  set net_out [lindex $partition_out $chain]
  set buffer_in NULL
  foreach iterm [$net_out getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "vtx_part"} {
      set buffer_in $iterm
    }
  }
  set buffer [$buffer_in getInst]

  set gate     [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  set gate_net [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm $gate_data] connect $net_out
  [$gate findITerm $gate_enable] connect $enable_net
  [$gate findITerm $gate_out] connect $gate_net
  $buffer_in disconnect
  $buffer_in connect $gate_net
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
}
puts "scan outputs gated by scan_en on $chains chains"

source [file join $common connect_supplies.tcl]
