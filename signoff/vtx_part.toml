# =====================================================================
# vtx_part.toml: sign-off configuration of the partition
# =====================================================================

include = "signoff/vtx_part.limits.toml"
design  = "designs/vtx_part.json"

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------
[files]
synth = "build/vtx_part/results/ihp-sg13g2/vtx_part/base/1_2_yosys.v"
odb   = "build/vtx_part/results/ihp-sg13g2/vtx_part/base/6_final.odb"
gds   = "build/vtx_part/results/ihp-sg13g2/vtx_part/base/6_final.gds"

# The bench's own models of the kit macros carry a fault hook for the
# failing-macro runs and the datasheet's pin rules as checks.
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_1p_512x64_model.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_2p_256x32_model.sv"]

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
# The RTL declares the scan ports and ties scan_out low. The flow swaps
# every flop for its scan twin and stitches the two chains after global
# placement, so the chains exist only in the layout.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# The core reset arrives already synchronized and is registered at the
# edge, so no logic of the partition needs a test bypass. test_mode
# stays a port to keep the test pins of the interface.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the synchronous core reset needs no test-mode bypass in the partition"

# ---------------------------------------------------------------------
# Power workload
# ---------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# ---------------------------------------------------------------------
# Partition port budgets
# ---------------------------------------------------------------------
# Every partition input and output is registered at the partition edge,
# so each side of the boundary gets half a cycle of wire.
[[timing.port]]
name       = "*"
modes      = ["func", "bist", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "sg13g2_buf_2"
load_ff    = 20

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vtx_part/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/vtx_part/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vtx_part/shift.sdc"]
