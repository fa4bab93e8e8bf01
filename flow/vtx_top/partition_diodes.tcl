# =====================================================================
# partition_diodes.tcl: antenna diodes at the partition edge
# =====================================================================

# ---------------------------------------------------------------------
# Diodes at the partition edge
# ---------------------------------------------------------------------
# The partition's abstract gives its pins no antenna areas, so a net
# across its edge can break the rule in the GDS while check_antennas
# passes. Each partition input, and each gate that a partition output
# drives, gets a diode beside it. Timing repair stops on nets that are
# kept from it (ODB-0372), so they go in after it.
set block  [ord::get_db_block]
set lowest [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]] 0]

# Same layers and capacities as in the global route stage
source $::env(FASTROUTE_TCL)
source $::env(VTX_TOP_FLOW)/pre_global_route.tcl
source $::env(VTX_ROOT)/flow/common/diodes.tcl
diodes_begin partition_diode

set edge_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vtx_part"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend edge_nets $net
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] $lowest
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {[$load isInputSignal] && [[$gate getMaster] getType] eq "CORE"} {
        lassign [$gate getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}

set count [diodes_end]
utl::info FLW 961 "$count diodes on [llength $edge_nets] partition nets"
