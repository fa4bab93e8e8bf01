# =====================================================================
# pre_cts.tcl: partition clock pins taken off the tree
# =====================================================================

# The tree builder would put the four partitions on its macro tree and
# balance their clock pins against the top's registers, so that every
# partition register would run a whole insertion delay late. The pins
# are therefore cut from the clock net here, and post_cts.tcl gives
# them trunks of their own.
set block     [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set ::partition_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "vtx_part"} {
    lappend ::partition_clock_pins $iterm
  }
}
if {[llength $::partition_clock_pins] != $::env(PART_COUNT)} {
  utl::error FLW 951 "[llength $::partition_clock_pins] partition clock pins on [$clock_net getName], expected $::env(PART_COUNT)"
}

foreach iterm $::partition_clock_pins {
  $iterm disconnect
}
utl::info FLW 952 "[llength $::partition_clock_pins] partition clock pins taken off [$clock_net getName]"
