# =====================================================================
# rules.mk: make targets of the partition vtx_part
# =====================================================================

VTX_PART_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VTX_PART_ROOT    := $(abspath $(VTX_PART_FLOW)/../..)
VTX_PART_BUILD   := $(VTX_PART_ROOT)/build/vtx_part
VTX_PART_RESULTS := $(VTX_PART_BUILD)/results/ihp-sg13g2/vtx_part/base

VTX_PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(VTX_PART_FLOW)/config.mk \
  WORK_HOME=$(VTX_PART_BUILD) FLOW_VARIANT=base NUM_CORES=8

VTX_PART_MODES = func bist shift
VTX_PART_SDCS  = $(foreach mode,$(VTX_PART_MODES),$(VTX_PART_ROOT)/constraints/vtx_part/$(mode).sdc)

.PHONY: vtx_part-synth vtx_part-floorplan vtx_part-global-place vtx_part-place
.PHONY: vtx_part-cts vtx_part-grt vtx_part-route vtx_part-final vtx_part-views
.PHONY: vtx_part-picture
.PHONY: vtx_part-gate vtx_part-check vtx_part-check-final vtx_part-early vtx_part-image vtx_part-ci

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

vtx_part-cts:
	$(VTX_PART_ORFS) cts

vtx_part-grt:
	$(VTX_PART_ORFS) grt

vtx_part-route:
	$(VTX_PART_ORFS) route

# Final report, extraction and GDS
vtx_part-final:
	$(VTX_PART_ORFS) finish

# ---------------------------------------------------------------------
# Views for the top
# ---------------------------------------------------------------------
# One session a corner, since with several corners loaded every timing
# model gets the slow corner's clock to output.
VTX_PART_VIEWS      = $(VTX_PART_BUILD)/views
VTX_PART_VIEW_FILES = $(VTX_PART_VIEWS)/vtx_part.lef $(VTX_PART_VIEWS)/vtx_part_slow.lib \
                      $(VTX_PART_VIEWS)/vtx_part_typ.lib $(VTX_PART_VIEWS)/vtx_part_fast.lib

$(VTX_PART_VIEWS)/vtx_part_%.lib: $(VTX_PART_RESULTS)/6_final.odb $(VTX_PART_FLOW)/views.tcl $(VTX_PART_ROOT)/flow/common/corner_rc.tcl \
                                  $(VTX_PART_ROOT)/constraints/vtx_part/views.sdc
	mkdir -p $(VTX_PART_VIEWS)
	$(VTX_PART_ORFS) run RUN_SCRIPT=$(VTX_PART_FLOW)/views.tcl \
	  RUN_LOG_NAME_STEM=views_$* CORNERS=$* \
	  VIEW_CORNER=$* VIEW_DIR=$(VTX_PART_VIEWS)

$(VTX_PART_VIEWS)/vtx_part.lef: $(VTX_PART_VIEWS)/vtx_part_slow.lib

# The flow's finish merges the GDS anew whenever it runs, and a merged
# GDS differs from the last one in its time stamps. The views, the top
# and the sign-off therefore ask for the database file, which finish
# writes once, so that every later step reads the GDS that the
# partition's sign-off judged.
$(VTX_PART_RESULTS)/6_final.odb:
	$(VTX_PART_ORFS) finish

vtx_part-views: $(VTX_PART_RESULTS)/6_final.odb
	$(VTX_PART_SELF) $(VTX_PART_VIEW_FILES)

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
# CI gate on the globally placed database, in every sign-off mode
vtx_part-gate: vtx_part-global-place
	$(VTX_PART_ORFS) run RUN_SCRIPT=$(VTX_PART_ROOT)/flow/common/ci_gate.tcl \
	  RUN_LOG_NAME_STEM=ci_gate \
	  GATE_ODB=$(or $(GATE_ODB),$(VTX_PART_RESULTS)/3_3_place_gp.odb) \
	  GATE_SDCS="$(or $(GATE_SDCS),$(VTX_PART_SDCS))"

# Floorplan, scan and spare targets on the placed database. The spare
# list, with a report beside it, goes to build/vtx_part/spares.
vtx_part-check: vtx_part-place
	$(VTX_PART_ORFS) run RUN_SCRIPT=$(VTX_PART_ROOT)/flow/common/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(or $(CHECK_ODB),$(VTX_PART_RESULTS)/3_place.odb) \
	  CHECK_TARGETS=$(or $(CHECK_TARGETS),$(VTX_PART_FLOW)/targets.cfg) \
	  SPARES_LIST=$(or $(SPARES_LIST),$(VTX_PART_BUILD)/spares/vtx_part_placed.tsv)

# The same on the final database, where utilization has grown by the
# tree and the repairs. It needs the database only: running the flow's
# finish again would write the GDS anew, and the top's sign-off then
# finds no partition run that judged that file.
vtx_part-check-final: $(VTX_PART_RESULTS)/6_final.odb
	$(VTX_PART_ORFS) run RUN_SCRIPT=$(VTX_PART_ROOT)/flow/common/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_final \
	  CHECK_ODB=$(VTX_PART_RESULTS)/6_final.odb CHECK_TARGETS=$(VTX_PART_FLOW)/targets_final.cfg \
	  SPARES_LIST=$(VTX_PART_BUILD)/spares/vtx_part_final.tsv

# Sign-off's early checks of constraints on the placed database
vtx_part-early: vtx_part-place
	cd $(VTX_PART_ROOT) && $(or $(SIGNOFF),signoff) run signoff/vtx_part.toml --early $(VTX_PART_RESULTS)/3_place.odb

# Layout picture for the README
vtx_part-image: vtx_part-place
	$(VTX_PART_ORFS) run RUN_SCRIPT=$(VTX_PART_ROOT)/flow/common/layout_image.tcl \
	  RUN_LOG_NAME_STEM=layout_image \
	  IMAGE_ODB=$(VTX_PART_RESULTS)/3_place.odb \
	  IMAGE_PNG=$(VTX_PART_BUILD)/vtx_part_placed.png

# Picture of the routed layout for the README, from the GDS as it
# stands, since running the flow's finish again would rewrite it
vtx_part-picture: $(VTX_PART_RESULTS)/6_final.gds
	klayout -zz -r $(VTX_PART_ROOT)/flow/common/gds_image.py \
	  -rd gds=$(VTX_PART_RESULTS)/6_final.gds \
	  -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd png=$(VTX_PART_BUILD)/vtx_part_routed.png

# CI, one step after another, since all three share the flow's results
VTX_PART_SELF = $(MAKE) --no-print-directory -f $(VTX_PART_FLOW)/rules.mk

vtx_part-ci:
	$(VTX_PART_SELF) vtx_part-gate
	$(VTX_PART_SELF) vtx_part-check
	$(VTX_PART_SELF) vtx_part-early
