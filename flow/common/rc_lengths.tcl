# =====================================================================
# rc_lengths.tcl: routed length of every signal net on each layer
# =====================================================================

# Usage: RC_ODB=routed.odb RC_OUT=lengths.txt openroad -no_init -exit rc_lengths.tcl
# The report feeds rc_fit.py.
read_db $::env(RC_ODB)
set names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  lappend names [$net getName]
}
if {[llength $names] == 0} {
  error "no routed nets in $::env(RC_ODB)"
}
report_wire_length -net $names -detailed_route -verbose -file $::env(RC_OUT)
