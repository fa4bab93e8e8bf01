# =====================================================================
# pdn.tcl: power grid of the top
# =====================================================================

# ---------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Straps, margin rails and taps
# ---------------------------------------------------------------------
# These are drawn by script, since TopMetal2 runs against its preferred
# direction here, and pdngen then joins them as an existing grid.
source $::env(VTX_TOP_FLOW)/straps.tcl

define_pdn_grid -name straps -existing

# ---------------------------------------------------------------------
# Logic strip
# ---------------------------------------------------------------------
define_pdn_grid -name strip -voltage_domains CORE
add_pdn_stripe  -grid strip -layer Metal1 -width 0.44 -followpins
add_pdn_stripe  -grid strip -layer Metal4 -width 2.2  -pitch 75.6 -offset 13.6
add_pdn_stripe  -grid strip -layer Metal5 -width 2.2  -pitch 37.8 -offset 9.45
add_pdn_connect -grid strip -layers {Metal1 Metal4}
add_pdn_connect -grid strip -layers {Metal4 Metal5}
add_pdn_connect -grid strip -layers {Metal5 TopMetal1}
add_pdn_connect -grid strip -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------
# The halo keeps the strip grid out of the channels, the side margins
# and the south margin, which hold no rows.
define_pdn_grid -macro -name partitions -cells vtx_part -voltage_domains CORE \
  -grid_over_boundary -halo {25 45 25 0}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
