# =====================================================================
# vtx_part_misspelt_port.sdc: func constraints with a misspelt port
# =====================================================================

# bist_runn names no port, so the CI gate must reject this file
source [file join [file dirname [info script]] .. .. .. constraints vtx_part func.sdc]

set_input_delay {*}$outside -max $boundary_budget [get_ports bist_runn]
