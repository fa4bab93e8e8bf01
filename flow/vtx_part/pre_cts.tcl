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
