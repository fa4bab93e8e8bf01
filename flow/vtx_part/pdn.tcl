# =====================================================================
# pdn.tcl: power grid of the partition
# =====================================================================

# ---------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------
# TopMetal1 stripes run the full height and are the partition's supply
# pins. Metal5 straps cross the full width, over the macros too, and
# Metal4 stripes drop to the rails in the logic bands.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4    -width 1.80 -spacing 16.44 -pitch 36.48 -offset 8.16
add_pdn_stripe -grid core -layer Metal5    -width 2.00 -spacing 10.60 -pitch 25.20 -offset 6.30
add_pdn_stripe -grid core -layer TopMetal1 -width 6.00 -spacing 31.80 -pitch 75.60 -offset 18.90

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. They
# are joined where the core grid's Metal5 straps cross them.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
