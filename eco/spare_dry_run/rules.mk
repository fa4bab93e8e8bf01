# =====================================================================
# rules.mk: spare cell dry run on the routed partition
# =====================================================================

SPARE_DRY_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SPARE_DRY_ROOT    := $(abspath $(SPARE_DRY_FLOW)/../..)
SPARE_DRY_VARIANT ?= spare_dry
SPARE_DRY_GROUP   ?=
SPARE_DRY_RESULTS  = $(VTX_PART_BUILD)/results/ihp-sg13g2/vtx_part/$(SPARE_DRY_VARIANT)
SPARE_DRY_OUT     ?= build/signoff/spare-dry

SPARE_DRY_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(VTX_PART_FLOW)/config.mk \
  WORK_HOME=$(VTX_PART_BUILD) FLOW_VARIANT=$(SPARE_DRY_VARIANT) NUM_CORES=4

# Load pin: within 40 um of a band group, 3 ns of setup and 0.3 ns of hold
SPARE_DRY_PICK = VTX_SPARE_BASE=$(VTX_PART_RESULTS) \
  VTX_SPARE_REACH=40 VTX_SPARE_SETUP=3.0 VTX_SPARE_HOLD=0.3 VTX_SPARE_GROUP=$(SPARE_DRY_GROUP)

.PHONY: spare-dry-run spare-dry-run-clean

# ---------------------------------------------------------------------
# Patch, report, GDS and sign-off
# ---------------------------------------------------------------------
# The patch works on a copy of the routed partition in a variant of its
# own, and no release target reads that variant. The base variant is
# only read, and the flow's finish is never run on it, since that would
# merge its GDS again.
spare-dry-run: $(VTX_PART_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory spare-dry-run-clean
	mkdir -p $(SPARE_DRY_RESULTS)
	cp $(VTX_PART_RESULTS)/6_final.odb $(SPARE_DRY_RESULTS)/6_0_start.odb
	cp $(VTX_PART_RESULTS)/6_1_fill.sdc $(SPARE_DRY_RESULTS)/6_0_start.sdc
	time $(SPARE_DRY_ORFS) run RUN_SCRIPT=$(SPARE_DRY_FLOW)/patch.tcl RUN_LOG_NAME_STEM=6_0_patch $(SPARE_DRY_PICK)
	cp $(SPARE_DRY_RESULTS)/6_0_start.sdc $(SPARE_DRY_RESULTS)/6_1_fill.sdc
	cp $(SPARE_DRY_RESULTS)/6_0_start.sdc $(SPARE_DRY_RESULTS)/6_final.sdc
	time $(SPARE_DRY_ORFS) do-6_report
	time $(SPARE_DRY_ORFS) do-gds
	set -o pipefail ; python3 $(SPARE_DRY_FLOW)/route_diff.py $(VTX_PART_RESULTS)/6_final.def $(SPARE_DRY_RESULTS)/6_final.def \
	  | tee $(SPARE_DRY_RESULTS)/route_diff.txt
	set -o pipefail ; klayout -b -r $(SPARE_DRY_FLOW)/gds_layers.py \
	  -rd before=$(VTX_PART_RESULTS)/6_final.gds -rd after=$(SPARE_DRY_RESULTS)/6_final.gds \
	  | tee $(SPARE_DRY_RESULTS)/gds_layers.txt
	cd $(SPARE_DRY_ROOT) && time $(or $(SIGNOFF),signoff) run eco/spare_dry_run/vtx_part_spare.toml \
	  -D variant=$(SPARE_DRY_VARIANT) -j 4 --only frozen,routing,drc --out $(SPARE_DRY_OUT)
	cd $(SPARE_DRY_ROOT) && $(or $(SIGNOFF),signoff) run eco/spare_dry_run/vtx_part_spare.toml \
	  -D variant=$(SPARE_DRY_VARIANT) -j 4 --only antenna --out $(SPARE_DRY_OUT)-antenna

spare-dry-run-clean:
	rm -rf $(SPARE_DRY_RESULTS) \
	  $(VTX_PART_BUILD)/logs/ihp-sg13g2/vtx_part/$(SPARE_DRY_VARIANT) \
	  $(VTX_PART_BUILD)/reports/ihp-sg13g2/vtx_part/$(SPARE_DRY_VARIANT) \
	  $(VTX_PART_BUILD)/objects/ihp-sg13g2/vtx_part/$(SPARE_DRY_VARIANT)
