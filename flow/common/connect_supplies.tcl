# =====================================================================
# connect_supplies.tcl: supply pins of cells added by the flow
# =====================================================================

# Buffers from placement and repair join no supply net until the
# stored global connections are applied again.
global_connect
