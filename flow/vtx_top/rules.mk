# =====================================================================
# rules.mk: make rules of the top level
# =====================================================================

VTX_TOP_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VTX_TOP_ROOT    := $(abspath $(VTX_TOP_FLOW)/../..)
VTX_TOP_WORK    := $(VTX_TOP_ROOT)/build/vtx_top
VTX_TOP_RESULTS := $(VTX_TOP_WORK)/results/ihp-sg13g2/vtx_top/base
VTX_TOP_FINAL   := $(VTX_TOP_RESULTS)
VTX_TOP_VIEWS   := $(VTX_TOP_WORK)/views
# Pinned, since placement and routing repeat exactly only at one
# thread count
VTX_TOP_THREADS ?= 7

VTX_TOP_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(VTX_TOP_FLOW)/config.mk WORK_HOME=$(VTX_TOP_WORK) \
  FLOW_VARIANT=base NUM_CORES=$(VTX_TOP_THREADS) \
  VTX_PART_VIEW_DIR=$(VTX_PART_VIEW_DIR) VTX_PART_GDS=$(VTX_PART_GDS)

VTX_TOP_OPENROAD = openroad -no_init -threads $(VTX_TOP_THREADS) -exit

.PHONY: vtx_top-views vtx_top-synth vtx_top-floorplan vtx_top-place
.PHONY: vtx_top-cts vtx_top-grt vtx_top-route vtx_top-final vtx_top-balance vtx_top-routed-timing
.PHONY: vtx_top-picture vtx_top-handoff-views vtx_top-check-final
.PHONY: vtx_top-ir vtx_top-check vtx_top-early vtx_top-image vtx_top-timing

# ---------------------------------------------------------------------
# Partition views
# ---------------------------------------------------------------------
# The top reads the partition as a hardened block, through its abstract,
# one timing view a corner and its GDS. These are the routed partition's
# own views, which its rules write one corner a session. With
# VTX_PART_VIEW_SOURCE = placed, views of the placed partition are
# written here instead, so that the top can be placed without routing
# the partition. Those carry no clock insertion delay and no GDS.
VTX_PART_VIEW_SOURCE ?= routed
VTX_CELL_LIB          = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VTX_PART_RESULTS_DIR  = $(VTX_TOP_ROOT)/build/vtx_part/results/ihp-sg13g2/vtx_part/base

ifeq ($(VTX_PART_VIEW_SOURCE),routed)
VTX_PART_VIEW_DIR = $(VTX_TOP_ROOT)/build/vtx_part/views
VTX_PART_GDS      = $(VTX_PART_RESULTS_DIR)/6_final.gds

$(VTX_PART_GDS): $(VTX_PART_RESULTS_DIR)/6_final.odb
else
VTX_PART_VIEW_DIR = $(VTX_TOP_VIEWS)
VTX_PART_GDS      =
VTX_PART_ODB     ?= $(VTX_PART_RESULTS_DIR)/3_place.odb

VTX_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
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

$(VTX_PART_ODB):
	$(MAKE) --no-print-directory vtx_part-place
endif

VTX_PART_VIEW_FILES = $(addprefix $(VTX_PART_VIEW_DIR)/,vtx_part.lef vtx_part_slow.lib vtx_part_fast.lib vtx_part_typ.lib)

vtx_top-views: $(VTX_PART_VIEW_FILES) $(VTX_PART_GDS)

# ---------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------
vtx_top-synth: vtx_top-views
	$(VTX_TOP_ORFS) synth

vtx_top-floorplan: vtx_top-views
	$(VTX_TOP_ORFS) floorplan

vtx_top-place: vtx_top-views
	$(VTX_TOP_ORFS) place

vtx_top-cts: vtx_top-views
	$(VTX_TOP_ORFS) cts

vtx_top-grt: vtx_top-views
	$(VTX_TOP_ORFS) grt

vtx_top-route: vtx_top-views
	$(VTX_TOP_ORFS) route

# Fill, final report with extraction, and the GDS with the partition's
# merged in. The ECO on the routed database runs inside the route stage.
vtx_top-final: vtx_top-views
	$(VTX_TOP_ORFS) finish

# ---------------------------------------------------------------------
# Hand-off views of the top
# ---------------------------------------------------------------------
# Abstract and one timing model a corner, each corner in a session of
# its own.
VTX_TOP_VIEW_CORNERS  = slow typ fast
VTX_TOP_HANDOFF_VIEWS = $(VTX_TOP_VIEWS)/vtx_top.lef $(foreach corner,$(VTX_TOP_VIEW_CORNERS),$(VTX_TOP_VIEWS)/vtx_top_$(corner).lib)

$(VTX_TOP_VIEWS)/vtx_top_%.model.lib: $(VTX_TOP_FINAL)/6_final.odb $(VTX_TOP_FLOW)/views.tcl \
                                      $(VTX_TOP_ROOT)/constraints/vtx_top/views.sdc
	mkdir -p $(VTX_TOP_VIEWS)
	$(VTX_TOP_ORFS) run RUN_SCRIPT=$(VTX_TOP_FLOW)/views.tcl \
	  RUN_LOG_NAME_STEM=views_$* CORNERS=$* \
	  VIEW_CORNER=$* VIEW_DIR=$(VTX_TOP_VIEWS)

$(VTX_TOP_VIEWS)/vtx_top.lef: $(VTX_TOP_VIEWS)/vtx_top_slow.model.lib

# ---------------------------------------------------------------------
# Clock insertion delay of the views
# ---------------------------------------------------------------------
# The model sees each partition as its view, so its clock tree paths
# of clk end at the partitions' clk pins. They are set instead to the
# earliest and latest arrival at the block's sinks, the partitions'
# registers and SRAMs included, timed flat on both levels' sign-off
# netlists and parasitics as the flat check reads them. The sign-off
# runs therefore come before the views.
VTX_VIEWS_TOP_RUN  ?= $(VTX_TOP_ROOT)/build/signoff/vtx_top.full
VTX_VIEWS_PART_RUN ?= $(VTX_TOP_ROOT)/build/signoff/vtx_part.full
VTX_VIEWS_FLAT      = $(VTX_TOP_VIEWS)/flat
VTX_VIEWS_PARTS     = u_part0 u_part1 u_part2 u_part3
VTX_VIEW_CORNER_slow = slow_1p08V_125C
VTX_VIEW_CORNER_typ  = typ_1p20V_25C
VTX_VIEW_CORNER_fast = fast_1p32V_m40C

# Short corner, full corner. The Liberty of a corner is the flat
# check's (signoff/checks/power.mk).
define vtx_view_clock_tree
$(VTX_VIEWS_FLAT)/$(2)/top.spef: $(VTX_VIEWS_TOP_RUN)/parasitics/$(2).spef $(VTX_VIEWS_PART_RUN)/parasitics/$(2).spef \
                                 $(VTX_TOP_ROOT)/signoff/checks/flat_timing.py
	mkdir -p $(VTX_VIEWS_FLAT)/$(2)
	rm -f $(VTX_VIEWS_FLAT)/$(2)/*.spef
	python3 $(VTX_TOP_ROOT)/signoff/checks/flat_timing.py --top $(VTX_VIEWS_TOP_RUN)/parasitics/$(2).spef \
	  --partition $(VTX_VIEWS_PART_RUN)/parasitics/$(2).spef --instances $(VTX_VIEWS_PARTS) \
	  --out $(VTX_VIEWS_FLAT)/$(2)

$(VTX_TOP_VIEWS)/vtx_top_$(1).clock_tree: $(VTX_VIEWS_FLAT)/$(2)/top.spef \
                                          $(VTX_VIEWS_TOP_RUN)/layout/final.v $(VTX_VIEWS_PART_RUN)/layout/final.v \
                                          $(VTX_TOP_FLOW)/clock_tree.tcl $(VTX_TOP_ROOT)/constraints/vtx_top/views.sdc
	TREE_CORNER=$(2) TREE_LIBS="$$(CORNER_LIBS_$(2))" TREE_SPEF_DIR=$(VTX_VIEWS_FLAT)/$(2) \
	  TREE_TOP_NETLIST=$(VTX_VIEWS_TOP_RUN)/layout/final.v TREE_PART_NETLIST=$(VTX_VIEWS_PART_RUN)/layout/final.v \
	  TREE_PARTITIONS="$(VTX_VIEWS_PARTS)" TREE_SDC=$(VTX_TOP_ROOT)/constraints/vtx_top/views.sdc TREE_OUT=$$@.new \
	  sta -no_init -threads 1 -exit $(VTX_TOP_FLOW)/clock_tree.tcl > $(VTX_TOP_VIEWS)/clock_tree_$(1).log 2>&1 \
	  || { tail -5 $(VTX_TOP_VIEWS)/clock_tree_$(1).log ; exit 1 ; }
	mv $$@.new $$@
	@cat $$@

$(VTX_TOP_VIEWS)/vtx_top_$(1).lib: $(VTX_TOP_VIEWS)/vtx_top_$(1).model.lib $(VTX_TOP_VIEWS)/vtx_top_$(1).clock_tree \
                                   $(VTX_TOP_FLOW)/clock_tree_view.py
	python3 $(VTX_TOP_FLOW)/clock_tree_view.py --model $(VTX_TOP_VIEWS)/vtx_top_$(1).model.lib \
	  --table $(VTX_TOP_VIEWS)/vtx_top_$(1).clock_tree --out $$@
endef
$(foreach corner,$(VTX_TOP_VIEW_CORNERS),$(eval $(call vtx_view_clock_tree,$(corner),$(VTX_VIEW_CORNER_$(corner)))))

$(VTX_TOP_FINAL)/6_final.odb: $(VTX_PART_VIEW_FILES) $(VTX_PART_GDS)
	$(VTX_TOP_ORFS) finish

vtx_top-handoff-views: $(VTX_TOP_HANDOFF_VIEWS)

# ---------------------------------------------------------------------
# Timing after the tree
# ---------------------------------------------------------------------
# Every mode at the slow and the fast corner, on the global route with
# VTX_TIMING_STAGE = grt, or on the final database and its SPEF,
# written to build/vtx_top/routed_MODE_CORNER.rpt.
VTX_TIMING_STAGE ?= final
VTX_CORNER_slow   = slow_1p08V_125C
VTX_CORNER_fast   = fast_1p32V_m40C

ifeq ($(VTX_TIMING_STAGE),grt)
VTX_TIMING_ODB  = $(VTX_TOP_RESULTS)/5_1_grt.odb
VTX_TIMING_SPEF =
else
VTX_TIMING_ODB  = $(VTX_TOP_FINAL)/6_final.odb
VTX_TIMING_SPEF = $(VTX_TOP_FINAL)/6_final.spef
endif

VTX_ROUTED_TIMING = $(foreach mode,func bist shift,$(foreach corner,slow fast,$(VTX_TOP_WORK)/routed_$(mode)_$(corner).rpt))

vtx_top-routed-timing: $(VTX_ROUTED_TIMING)
	@grep -H -A1 "^worst slack" $^ | grep -v "^--"

$(VTX_TOP_WORK)/routed_%.rpt: $(VTX_TIMING_ODB) $(VTX_TOP_FLOW)/routed_timing.tcl
	VTX_TIMING_ODB=$(VTX_TIMING_ODB) VTX_TIMING_SPEF=$(VTX_TIMING_SPEF) \
	  VTX_TIMING_CORNER=$(VTX_CORNER_$(lastword $(subst _, ,$*))) \
	  VTX_TIMING_SDC=$(VTX_TOP_ROOT)/constraints/vtx_top/$(firstword $(subst _, ,$*)).sdc \
	  VTX_TIMING_LIBS="$(VTX_CELL_LIB)/sg13g2_stdcell_$(VTX_CORNER_$(lastword $(subst _, ,$*))).lib $(VTX_PART_VIEW_DIR)/vtx_part_$(lastword $(subst _, ,$*)).lib" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(VTX_TOP_OPENROAD) $(VTX_TOP_FLOW)/routed_timing.tcl > $@ 2>&1

# ---------------------------------------------------------------------
# Clock balance against the partitions
# ---------------------------------------------------------------------
# On the routed top with its extracted parasitics, or with
# VTX_BALANCE_STAGE = cts on the tree, with parasitics estimated from
# placement. One corner a session.
VTX_BALANCE_STAGE ?= final

ifeq ($(VTX_BALANCE_STAGE),cts)
VTX_BALANCE_ODB  = $(VTX_TOP_RESULTS)/4_cts.odb
VTX_BALANCE_SPEF =
else
VTX_BALANCE_ODB  = $(VTX_TOP_FINAL)/6_final.odb
VTX_BALANCE_SPEF = $(VTX_TOP_FINAL)/6_final.spef
endif

vtx_top-balance: $(VTX_TOP_WORK)/balance_slow.rpt $(VTX_TOP_WORK)/balance_fast.rpt
	@grep -h "CLOCK BALANCE" $^
	@! grep -q "CLOCK BALANCE FAIL" $^

$(VTX_TOP_WORK)/balance_%.rpt: $(VTX_BALANCE_ODB) $(VTX_TOP_FLOW)/clock_balance.tcl
	VTX_BALANCE_CORNER=$* VTX_BALANCE_ODB=$(VTX_BALANCE_ODB) VTX_BALANCE_SPEF=$(VTX_BALANCE_SPEF) \
	  VTX_BALANCE_LIBS="$(VTX_CELL_LIB)/sg13g2_stdcell_$(VTX_CORNER_$*).lib $(VTX_PART_VIEW_DIR)/vtx_part_$*.lib" \
	  VTX_BALANCE_VIEW=$(VTX_PART_VIEW_DIR)/vtx_part_$*.lib \
	  VTX_BALANCE_SDC=$(VTX_TOP_ROOT)/constraints/vtx_top/func.sdc \
	  VTX_TOP_FLOW=$(VTX_TOP_FLOW) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(VTX_TOP_OPENROAD) $(VTX_TOP_FLOW)/clock_balance.tcl > $@ 2>&1

# ---------------------------------------------------------------------
# Checks on the placed top
# ---------------------------------------------------------------------
VTX_TOP_PLACED = $(VTX_TOP_RESULTS)/3_place.odb
VTX_TOP_MODES  = func bist shift

$(VTX_TOP_PLACED): $(VTX_PART_VIEW_FILES)
	$(VTX_TOP_ORFS) place

# Slow-corner timing a mode, written to build/vtx_top/timing_MODE.rpt
vtx_top-timing: $(addprefix $(VTX_TOP_WORK)/timing_,$(addsuffix .rpt,$(VTX_TOP_MODES)))

$(VTX_TOP_WORK)/timing_%.rpt: $(VTX_TOP_PLACED)
	cd $(VTX_TOP_ROOT) && VTX_TIMING_ODB=$(VTX_TOP_PLACED) \
	  VTX_TIMING_SDC=$(VTX_TOP_ROOT)/constraints/vtx_top/$*.sdc \
	  VTX_TIMING_LIBS="$(VTX_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(VTX_PART_VIEW_DIR)/vtx_part_slow.lib" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(VTX_TOP_OPENROAD) $(VTX_TOP_FLOW)/placed_timing.tcl > $@ 2>&1

# Floorplan, scan and spare targets, by the common check script, with
# the spare list and its report in build/vtx_top/spares
vtx_top-check: $(VTX_TOP_PLACED)
	$(VTX_TOP_ORFS) run RUN_SCRIPT=$(VTX_TOP_ROOT)/flow/common/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(VTX_TOP_PLACED) CHECK_TARGETS=$(or $(CHECK_TARGETS),$(VTX_TOP_FLOW)/targets.cfg) \
	  SPARES_LIST=$(or $(SPARES_LIST),$(VTX_TOP_WORK)/spares/vtx_top_placed.tsv)

# The same on the final database, where the chains and pins must still
# stand and utilization has grown by the tree and the repairs
vtx_top-check-final: $(VTX_TOP_FINAL)/6_final.odb
	$(VTX_TOP_ORFS) run RUN_SCRIPT=$(VTX_TOP_ROOT)/flow/common/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_final \
	  CHECK_ODB=$(VTX_TOP_FINAL)/6_final.odb CHECK_TARGETS=$(VTX_TOP_FLOW)/targets_final.cfg \
	  SPARES_LIST=$(VTX_TOP_WORK)/spares/vtx_top_final.tsv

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
	  VTX_IR_LIBS="$(VTX_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(VTX_PART_VIEW_DIR)/vtx_part_typ.lib" \
	  TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  $(VTX_TOP_OPENROAD) $(VTX_TOP_FLOW)/ir_estimate.tcl > $(VTX_TOP_WORK)/ir_estimate.rpt 2>&1
	@grep -E "^(planned|loaded|VDD|VSS|  [A-Za-z]|IR ESTIMATE)" $(VTX_TOP_WORK)/ir_estimate.rpt
	@grep -q "IR ESTIMATE PASS" $(VTX_TOP_WORK)/ir_estimate.rpt

# ---------------------------------------------------------------------
# Sign-off on the placed top, and its picture
# ---------------------------------------------------------------------
vtx_top-early: $(VTX_TOP_PLACED)
	cd $(VTX_TOP_ROOT) && signoff run signoff/vtx_top.toml -D part_views=$(VTX_PART_VIEW_DIR) --early $(VTX_TOP_PLACED)

vtx_top-image: $(VTX_TOP_PLACED)
	$(VTX_TOP_ORFS) run RUN_SCRIPT=$(VTX_TOP_ROOT)/flow/common/layout_image.tcl \
	  RUN_LOG_NAME_STEM=layout_image \
	  IMAGE_ODB=$(VTX_TOP_PLACED) IMAGE_PNG=$(VTX_TOP_WORK)/vtx_top_placed.png

# Picture of the routed top for the README, from its merged GDS
vtx_top-picture: $(VTX_TOP_FINAL)/6_final.gds
	klayout -zz -r $(VTX_TOP_ROOT)/flow/common/top_image.py \
	  -rd gds=$(VTX_TOP_FINAL)/6_final.gds \
	  -rd png=$(VTX_TOP_WORK)/vtx_top_routed.png

# ---------------------------------------------------------------------
# Pin order of the final top
# ---------------------------------------------------------------------
# Every port shape of the database against the north order and the
# edge rules, with the pin table for the integration notes.
# check-pins-faults reads a DEF of the top's ports with two north pins
# swapped, which must fail, and the same DEF swapped back, which must
# pass. It needs no routed database.
PINS_LAYOUT ?= $(VTX_TOP_FINAL)/6_final.odb
PINS_ORDER  ?= $(VTX_TOP_FLOW)/north_pins.txt
PINS_OUT    ?= $(VTX_TOP_ROOT)/build/checks_pins
PINS_CASE    = $(VTX_TOP_ROOT)/tests/cases/flow/vtx_top_pins_swapped.def

.PHONY: check-pins check-pins-faults doc-pins

check-pins:
	@test -f $(PINS_LAYOUT) || { echo "CHECK FAIL pin_order: no layout at $(PINS_LAYOUT)"; exit 1; }
	mkdir -p $(PINS_OUT)
	rm -f $(PINS_OUT)/vtx_top_pins.tsv $(PINS_OUT)/vtx_top_pins.inc
	PIN_LAYOUT=$(PINS_LAYOUT) PIN_TABLE=$(PINS_OUT)/vtx_top_pins.tsv \
	  PIN_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  openroad -no_init -threads 1 -exit $(VTX_TOP_FLOW)/pin_table.tcl > $(PINS_OUT)/pin_table.log 2>&1 \
	  || { tail -5 $(PINS_OUT)/pin_table.log; echo "CHECK FAIL pin_order: the pin table was not written"; exit 1; }
	python3 $(VTX_TOP_FLOW)/pin_check.py --table $(PINS_OUT)/vtx_top_pins.tsv --north-pins $(PINS_ORDER) \
	  --database $(PINS_LAYOUT) --include $(PINS_OUT)/vtx_top_pins.inc

check-pins-faults:
	mkdir -p $(VTX_TOP_ROOT)/build/checks_pins_faults
	! $(MAKE) --no-print-directory check-pins PINS_LAYOUT=$(PINS_CASE) \
	  PINS_OUT=$(VTX_TOP_ROOT)/build/checks_pins_faults/swapped > $(VTX_TOP_ROOT)/build/checks_pins_faults/swapped.log 2>&1
	grep -q '^CHECK FAIL pin_order: north pin 4 from the west is in_data\[4\], the order wants in_data\[3\]$$' \
	  $(VTX_TOP_ROOT)/build/checks_pins_faults/swapped.log
	sed -e 's/( 1774560 1262020 )/( swap )/' -e 's/( 1771200 1262020 )/( 1774560 1262020 )/' \
	  -e 's/( swap )/( 1771200 1262020 )/' $(PINS_CASE) > $(VTX_TOP_ROOT)/build/checks_pins_faults/restored.def
	$(MAKE) --no-print-directory check-pins PINS_LAYOUT=$(VTX_TOP_ROOT)/build/checks_pins_faults/restored.def \
	  PINS_OUT=$(VTX_TOP_ROOT)/build/checks_pins_faults/restored > $(VTX_TOP_ROOT)/build/checks_pins_faults/restored.log 2>&1
	@echo "FAULTS SEEN pin_order: in_data[3] and in_data[4] swapped fail, swapped back pass"

# The committed pin table of the integration notes, from the final top
doc-pins: check-pins
	cp $(PINS_OUT)/vtx_top_pins.inc $(VTX_TOP_ROOT)/doc/vtx_top_pins.inc
