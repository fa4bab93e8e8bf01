# =====================================================================
# rules.mk: make targets of the partition vtx_part
# =====================================================================

VTX_PART_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VTX_PART_ROOT    := $(abspath $(VTX_PART_FLOW)/../..)
VTX_PART_BUILD   := $(VTX_PART_ROOT)/build/vtx_part
VTX_PART_RESULTS := $(VTX_PART_BUILD)/results/ihp-sg13g2/vtx_part/base

VTX_PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(VTX_PART_FLOW)/config.mk \
  WORK_HOME=$(VTX_PART_BUILD) FLOW_VARIANT=base NUM_CORES=6

VTX_PART_MODES = func bist shift
VTX_PART_SDCS  = $(foreach mode,$(VTX_PART_MODES),$(VTX_PART_ROOT)/constraints/vtx_part/$(mode).sdc)

.PHONY: vtx_part-synth vtx_part-floorplan vtx_part-global-place vtx_part-place
.PHONY: vtx_part-gate vtx_part-check vtx_part-early vtx_part-image vtx_part-ci

# ---------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------
vtx_part-synth:
	$(VTX_PART_ORFS) synth

vtx_part-floorplan:
	$(VTX_PART_ORFS) floorplan

vtx_part-global-place:
	$(VTX_PART_ORFS) $(VTX_PART_RESULTS)/3_3_place_gp.odb

vtx_part-place:
	$(VTX_PART_ORFS) place

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
# CI gate on the globally placed database, in every sign-off mode
vtx_part-gate: vtx_part-global-place
	$(VTX_PART_ORFS) run RUN_SCRIPT=$(VTX_PART_ROOT)/flow/common/ci_gate.tcl \
	  RUN_LOG_NAME_STEM=ci_gate \
	  GATE_ODB=$(or $(GATE_ODB),$(VTX_PART_RESULTS)/3_3_place_gp.odb) \
	  GATE_SDCS="$(or $(GATE_SDCS),$(VTX_PART_SDCS))"

# Floorplan and scan targets on the placed database
vtx_part-check: vtx_part-place
	$(VTX_PART_ORFS) run RUN_SCRIPT=$(VTX_PART_ROOT)/flow/common/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(or $(CHECK_ODB),$(VTX_PART_RESULTS)/3_place.odb) \
	  CHECK_TARGETS=$(or $(CHECK_TARGETS),$(VTX_PART_FLOW)/targets.cfg)

# Sign-off's early checks of constraints on the placed database
vtx_part-early: vtx_part-place
	cd $(VTX_PART_ROOT) && $(or $(SIGNOFF),signoff) run signoff/vtx_part.toml --early $(VTX_PART_RESULTS)/3_place.odb

# Layout picture for the README
vtx_part-image: vtx_part-place
	$(VTX_PART_ORFS) run RUN_SCRIPT=$(VTX_PART_ROOT)/flow/common/layout_image.tcl \
	  RUN_LOG_NAME_STEM=layout_image \
	  IMAGE_ODB=$(VTX_PART_RESULTS)/3_place.odb \
	  IMAGE_PNG=$(VTX_PART_BUILD)/vtx_part_placed.png

# CI, one step after another, since all three share the flow's results
VTX_PART_SELF = $(MAKE) --no-print-directory -f $(VTX_PART_FLOW)/rules.mk

vtx_part-ci:
	$(VTX_PART_SELF) vtx_part-gate
	$(VTX_PART_SELF) vtx_part-check
	$(VTX_PART_SELF) vtx_part-early
