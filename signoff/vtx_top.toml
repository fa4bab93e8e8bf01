# =====================================================================
# vtx_top.toml: sign-off configuration of the top level
# =====================================================================

include  = "signoff/vtx_top.limits.toml"
design   = "design.json"
patience = 4

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------
[files]
synth = "build/vtx_top/results/ihp-sg13g2/vtx_top/base/1_2_yosys.v"
odb   = "build/vtx_top/results/ihp-sg13g2/vtx_top/base/6_final.odb"
gds   = "build/vtx_top/results/ihp-sg13g2/vtx_top/base/6_final.gds"

# The bench's own models of the kit macros carry a fault hook for the
# failing-macro runs and the datasheet's pin rules as checks.
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_1p_512x64_model.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_2p_256x32_model.sv"]

# The hardened partition, by the views the top flow writes from it
[[macro]]
name = "vtx_part"
lef  = "build/vtx_top/views/vtx_part.lef"
lib  = { slow = "build/vtx_top/views/vtx_part_slow.lib", typical = "build/vtx_top/views/vtx_part_typ.lib", fast = "build/vtx_top/views/vtx_part_fast.lib" }

# ---------------------------------------------------------------------
# Power workload
# ---------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vtx_top/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/vtx_top/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vtx_top/shift.sdc"]
