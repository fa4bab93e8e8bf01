# =====================================================================
# vtx_part_spare.toml: sign-off of the spare cell dry run
# =====================================================================

include = "signoff/vtx_part.limits.toml"
design  = "designs/vtx_part.json"

[vars]
variant = "spare_dry"

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------
# The netlist is the release's synthesis. The database and GDS are the
# patched variant's, which no release target reads.
[files]
synth = "build/vtx_part/results/ihp-sg13g2/vtx_part/base/1_2_yosys.v"
odb   = "build/vtx_part/results/ihp-sg13g2/vtx_part/$variant/6_final.odb"
gds   = "build/vtx_part/results/ihp-sg13g2/vtx_part/$variant/6_final.gds"

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_1p_512x64_model.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_2p_256x32_model.sv"]

# ---------------------------------------------------------------------
# Metal-only change
# ---------------------------------------------------------------------
[frozen]
start  = "build/vtx_part/results/ihp-sg13g2/vtx_part/base/6_final.odb"
keep   = ["base_layers"]
reason = "a spare cell patch may change wires and vias only"
