# =====================================================================
# partition_diodes.tcl: antenna diodes at the partition edge
# =====================================================================

# ---------------------------------------------------------------------
# Diodes at the partition edge
# ---------------------------------------------------------------------
# The partition's abstract gives its pins no antenna areas, so a net
# across its edge can break the rule in the GDS while check_antennas
# passes. Each partition input, and each gate that a partition output
# drives, gets a diode beside it. They go in after the last timing
# repair, which would otherwise put buffers between a diode and its pin,
# and which stops on nets that are kept from it (ODB-0372).
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set ::diode [[ord::get_db] findMaster sg13g2_antennanp]
set lowest [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]] 0]

set ::diode_count 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode partition_diode_$::diode_count]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::diode_count
}

# Same layers and capacities as in the global route stage
source $::env(FASTROUTE_TCL)
source $::env(VTX_TOP_FLOW)/pre_global_route.tcl
global_route -start_incremental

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

utl::info FLW 961 "$::diode_count diodes on [llength $edge_nets] partition nets"

global_connect
detailed_placement
check_placement -verbose

global_route -end_incremental
