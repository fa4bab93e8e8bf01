# =====================================================================
# eco_extract.tcl: extraction of a saved routed database
# =====================================================================

read_db $::env(VTX_ECO_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VTX_ECO_SPEF)
