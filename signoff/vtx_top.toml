# =====================================================================
# vtx_top.toml: sign-off configuration of the top level
# =====================================================================

include  = "signoff/vtx_top.limits.toml"
design   = "design.json"
patience = 4

[vars]
part_views = "build/vtx_part/views"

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

# The routed partition, by its own views and GDS. part_views names
# another folder of the same views, as the top flow's VTX_PART_VIEW_DIR
# does.
[[macro]]
name = "vtx_part"
lef  = "$part_views/vtx_part.lef"
gds  = "build/vtx_part/results/ihp-sg13g2/vtx_part/base/6_final.gds"
lib  = { slow = "$part_views/vtx_part_slow.lib", typical = "$part_views/vtx_part_typ.lib", fast = "$part_views/vtx_part_fast.lib" }
# The partition's own full sign-off run, which make signoff-part writes
report = "build/signoff/vtx_part.full/report.json"

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
# The RTL declares the scan ports. The flow swaps every top flop for its
# scan twin and stitches eight chains through the partitions after
# global placement, so the chains exist only in the layout.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# ---------------------------------------------------------------------
# Crossings between clk and tck, and the resets
# ---------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_request*"]
reason = "MBIST request, a tck register, into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_decoder.mbist_done*", "u_decoder.mbist_running*"]
reason = "MBIST done and running, clk registers, into two-flop synchronizers on tck"

[[crossing]]
scheme = "qualified"
from   = ["u_decoder.mbist_fail*"]
reason = "the fail bits are still while done is high and are copied on the rise of the synchronized done"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "rst_n is released through the reset synchronizer"

# In shift, test_mode hands both resets straight from the pin to the
# registers, so that the chains can be reset from the tester.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer, and the tester holds rst_n during shift"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "trst_n clears the TAP asynchronously, and the TAP leaves Test-Logic-Reset only on tms, so its release needs no synchronizer"

# ---------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------
# scan_en is free in shift, where it switches between the shift and the
# capture cycles, so it takes the test pins' budget of 40% of the clock.
[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_pct = [0, 40]

# ---------------------------------------------------------------------
# Power workload
# ---------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# The supply enters only at the five TopMetal2 taps of each rail on the
# south edge, where the chip's core ring joins them, and not over every
# strap. One point a tap, 5 um from the edge.
sources.VDD = [["TopMetal2", 374.48, 5.0], ["TopMetal2", 1099.96, 5.0], ["TopMetal2", 1857.62, 5.0], ["TopMetal2", 2620.64, 5.0], ["TopMetal2", 3346.12, 5.0]]
sources.VSS = [["TopMetal2", 409.48, 5.0], ["TopMetal2", 1134.96, 5.0], ["TopMetal2", 1892.62, 5.0], ["TopMetal2", 2655.64, 5.0], ["TopMetal2", 3381.12, 5.0]]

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
