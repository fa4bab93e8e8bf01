# =====================================================================
# pre_cts.tcl: macro clock pins taken off the tree
# =====================================================================

# The tree builder balances the SRAM clock pins against the registers
# and delays them with chains of 10 to 14 buffers. Every SRAM input
# then needs hold delay against its 0.85 to 1.05 ns hold time, and the
# read paths lose the same time. The pins are therefore cut from the
# clock net here and hung early on the tree in post_cts.tcl.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lappend ::macro_clock_pins $iterm
  }
}
foreach iterm $::macro_clock_pins {
  $iterm disconnect
}
utl::info FLW 941 "[llength $::macro_clock_pins] macro clock pins taken off [$clock_net getName]"

# ---------------------------------------------------------------------
# Edge register tree
# ---------------------------------------------------------------------
# The registers that capture the partition's inputs and launch its
# outputs meet the top's registers across the boundary. They hang on a
# net of their own behind a buffer below the clk pin, so that the tree
# builder gives them a tree of their own, and post_cts.tcl matches its
# delay to the other registers. The stock tree spread them over 0.7 ns.
source [file join $::env(VTX_ROOT) flow vtx_part edge_registers.tcl]

set dbu        [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set pin_box    [[lindex [$clock_port getBPins] 0] getBBox]

set ::edge_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_edge_root]
set edge_net    [odb::dbNet_create $block clknet_edge]
$edge_net setSigType CLOCK
[$::edge_root findITerm A] connect $clock_net
[$::edge_root findITerm X] connect $edge_net
$::edge_root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMin] - 20 * $dbu}]
$::edge_root setPlacementStatus PLACED

set ::edge_names {}
foreach inst [edge_registers $block] {
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] eq $clock_net} {
    $iterm connect $edge_net
    dict set ::edge_names [$inst getName] 1
  }
}
utl::info FLW 944 "[dict size $::edge_names] edge registers moved to [$edge_net getName]"
