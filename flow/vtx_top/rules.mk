# =====================================================================
# rules.mk: make rules of the top level
# =====================================================================

VTX_TOP_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VTX_TOP_ROOT    := $(abspath $(VTX_TOP_FLOW)/../..)
VTX_TOP_WORK    := $(VTX_TOP_ROOT)/build/vtx_top
VTX_TOP_RESULTS := $(VTX_TOP_WORK)/results/ihp-sg13g2/vtx_top/base
VTX_TOP_VIEWS   := $(VTX_TOP_WORK)/views
VTX_TOP_THREADS ?= 4

VTX_TOP_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(VTX_TOP_FLOW)/config.mk WORK_HOME=$(VTX_TOP_WORK) \
  FLOW_VARIANT=base NUM_CORES=$(VTX_TOP_THREADS)

VTX_TOP_OPENROAD = openroad -no_init -threads $(VTX_TOP_THREADS) -exit

.PHONY: vtx_top-views vtx_top-synth vtx_top-floorplan vtx_top-place
.PHONY: vtx_top-ir vtx_top-check vtx_top-early vtx_top-image vtx_top-timing

# ---------------------------------------------------------------------
# Partition views
# ---------------------------------------------------------------------
# The top reads the partition as a hardened block: its abstract and one
# timing view a corner, written from the partition's own database under
# build/vtx_part. Until the partition is routed that is its placed
# database, so the views carry no clock insertion delay yet.
VTX_PART_ODB ?= $(VTX_TOP_ROOT)/build/vtx_part/results/ihp-sg13g2/vtx_part/base/3_place.odb

VTX_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VTX_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VTX_SRAMS    = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

vtx_view_libs = $(VTX_CELL_LIB)/sg13g2_stdcell_$(1).lib \
  $(foreach sram,$(VTX_SRAMS),$(VTX_SRAM_LIB)/$(sram)_$(2).lib)

VTX_VIEW_slow = $(call vtx_view_libs,slow_1p08V_125C,slow_1p08V_125C)
VTX_VIEW_fast = $(call vtx_view_libs,fast_1p32V_m40C,fast_1p32V_m55C)
VTX_VIEW_typ  = $(call vtx_view_libs,typ_1p20V_25C,typ_1p20V_25C)

$(VTX_TOP_VIEWS)/vtx_part_%.lib: $(VTX_PART_ODB) $(VTX_TOP_FLOW)/partition_views.tcl
	mkdir -p $(VTX_TOP_VIEWS)
	VTX_VIEW_CORNER=$* VTX_VIEW_DIR=$(VTX_TOP_VIEWS) VTX_PART_ODB=$(VTX_PART_ODB) \
	  VTX_VIEW_LIBS="$(VTX_VIEW_$*)" PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(VTX_TOP_OPENROAD) $(VTX_TOP_FLOW)/partition_views.tcl > $(VTX_TOP_VIEWS)/vtx_part_$*.log 2>&1

$(VTX_TOP_VIEWS)/vtx_part.lef: $(VTX_TOP_VIEWS)/vtx_part_slow.lib

vtx_top-views: $(VTX_TOP_VIEWS)/vtx_part.lef $(VTX_TOP_VIEWS)/vtx_part_slow.lib \
               $(VTX_TOP_VIEWS)/vtx_part_fast.lib $(VTX_TOP_VIEWS)/vtx_part_typ.lib

# ---------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------
vtx_top-synth: vtx_top-views
	$(VTX_TOP_ORFS) synth

vtx_top-floorplan: vtx_top-views
	$(VTX_TOP_ORFS) floorplan

vtx_top-place: vtx_top-views
	$(VTX_TOP_ORFS) place

$(VTX_PART_ODB):
	$(MAKE) --no-print-directory vtx_part-place

# ---------------------------------------------------------------------
# Checks on the placed top
# ---------------------------------------------------------------------
VTX_TOP_PLACED = $(VTX_TOP_RESULTS)/3_place.odb
VTX_TOP_MODES  = func bist shift

$(VTX_TOP_PLACED): $(addprefix $(VTX_TOP_VIEWS)/,vtx_part.lef vtx_part_slow.lib vtx_part_fast.lib vtx_part_typ.lib)
	$(VTX_TOP_ORFS) place

# Slow-corner timing a mode, written to build/vtx_top/timing_MODE.rpt
vtx_top-timing: $(addprefix $(VTX_TOP_WORK)/timing_,$(addsuffix .rpt,$(VTX_TOP_MODES)))

$(VTX_TOP_WORK)/timing_%.rpt: $(VTX_TOP_PLACED)
	cd $(VTX_TOP_ROOT) && VTX_TIMING_ODB=$(VTX_TOP_PLACED) \
	  VTX_TIMING_SDC=$(VTX_TOP_ROOT)/constraints/vtx_top/$*.sdc \
	  VTX_TIMING_LIBS="$(VTX_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(VTX_TOP_VIEWS)/vtx_part_slow.lib" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(VTX_TOP_OPENROAD) $(VTX_TOP_FLOW)/placed_timing.tcl > $@ 2>&1

# Floorplan and scan targets, by the common check script
vtx_top-check: $(VTX_TOP_PLACED)
	$(VTX_TOP_ORFS) run RUN_SCRIPT=$(VTX_TOP_ROOT)/flow/common/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(VTX_TOP_PLACED) CHECK_TARGETS=$(or $(CHECK_TARGETS),$(VTX_TOP_FLOW)/targets.cfg)

# ---------------------------------------------------------------------
# Grid-only IR estimate
# ---------------------------------------------------------------------
# The top's logic drew 25.7 mW over its 235,000 um2 of placed cells at
# the typical corner, with inputs toggling a quarter of the cycles and
# no clock tree. 30% is added for the tree, which gives 0.14 mW per
# 1,000 um2 of cells, applied to the estimated cell areas.
VTX_LOGIC_DENSITY ?= 0.14

vtx_top-ir: $(VTX_TOP_RESULTS)/2_floorplan.odb
	VTX_IR_DB=$< VTX_IR_DIR=$(VTX_TOP_WORK)/ir VTX_LOGIC_DENSITY=$(VTX_LOGIC_DENSITY) \
	  VTX_IR_LIBS="$(VTX_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(VTX_TOP_VIEWS)/vtx_part_typ.lib" \
	  TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  $(VTX_TOP_OPENROAD) $(VTX_TOP_FLOW)/ir_estimate.tcl > $(VTX_TOP_WORK)/ir_estimate.rpt 2>&1
	@grep -E "^(planned|loaded|VDD|VSS|  [A-Za-z]|IR ESTIMATE)" $(VTX_TOP_WORK)/ir_estimate.rpt
	@grep -q "IR ESTIMATE PASS" $(VTX_TOP_WORK)/ir_estimate.rpt

# ---------------------------------------------------------------------
# Sign-off on the placed top, and its picture
# ---------------------------------------------------------------------
vtx_top-early: $(VTX_TOP_PLACED)
	cd $(VTX_TOP_ROOT) && signoff run signoff/vtx_top.toml --early $(VTX_TOP_PLACED)

vtx_top-image: $(VTX_TOP_PLACED)
	$(VTX_TOP_ORFS) run RUN_SCRIPT=$(VTX_TOP_ROOT)/flow/common/layout_image.tcl \
	  RUN_LOG_NAME_STEM=layout_image \
	  IMAGE_ODB=$(VTX_TOP_PLACED) IMAGE_PNG=$(VTX_TOP_WORK)/vtx_top_placed.png
