# =====================================================================
# scan_replace.tcl: swap every flip-flop for its scan twin
# =====================================================================

# Run before the power grid is built, because scan_replace crashes on
# IHP once the grid exists. The chains are stitched after placement.
scan_replace

set scan_masters {}
set left {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst   [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    dict incr scan_masters [$master getName]
  } elseif {[$master getType] ne "BLOCK"} {
    lappend left [$inst getName]
  }
}
utl::info FLW 931 "Scan flops by master: $scan_masters"
if {[llength $left]} {
  utl::warn FLW 932 "[llength $left] flip-flops have no scan twin: [lrange $left 0 9]"
}
