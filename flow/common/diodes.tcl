# =====================================================================
# diodes.tcl: antenna diodes placed beside chosen pins
# =====================================================================

# Diodes go in after the last timing repair, which would otherwise put
# buffers between a diode and its pin. The caller sets its global-route
# layer capacities first, since the nets are routed again incrementally.
proc diodes_begin {prefix} {
  set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set ::diode_prefix $prefix
  set ::diode_count  0
  global_route -start_incremental
}

proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master ${::diode_prefix}_$::diode_count]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::diode_count
}

proc diodes_end {} {
  global_connect
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  return $::diode_count
}
