# =====================================================================
# views.mk: top views' clock tree paths against flat timing
# =====================================================================

# Read after power.mk, whose sign-off inputs, Liberty and joined
# parasitics it shares, so that the views are held to the flat check's
# own database.
.PHONY: check-views check-views-faults

VIEWS_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_DIR     ?= $(CHECKS_ROOT)/build/vtx_top/views
VIEWS_SDC     ?= $(CHECKS_ROOT)/constraints/vtx_top/views.sdc
VIEWS_OUT     ?= $(CHECKS_ROOT)/build/checks_views

# ---------------------------------------------------------------------
# Each corner's view
# ---------------------------------------------------------------------
# The build's own views are made first if they are missing or older
# than the sign-off runs. Views from elsewhere are judged as they are.
views_file = $(VIEWS_DIR)/vtx_top_$(firstword $(subst _, ,$(1))).lib
views_made = $(if $(filter $(VTX_TOP_VIEWS),$(abspath $(VIEWS_DIR))),$(call views_file,$(1)))

# The latency report is written first and the view judged against it
# even when sta failed, so that a report without latency fails.
define views_session
$(VIEWS_OUT)/$(1).rpt: $(FLAT_OUT)/$(1)/top.spef $(call views_made,$(1)) checks-power-force
	mkdir -p $(VIEWS_OUT)
	{ cd $(CHECKS_ROOT) && \
	  VIEWS_CORNER=$(1) VIEWS_LIBS="$(CORNER_LIBS_$(1))" VIEWS_SPEF_DIR=$(FLAT_OUT)/$(1) \
	  VIEWS_TOP_NETLIST=$(TOP_NETLIST) VIEWS_PART_NETLIST=$(PART_NETLIST) \
	  VIEWS_PARTITIONS="$(PARTITIONS)" VIEWS_SDC=$(VIEWS_SDC) \
	  sta -no_init -threads 1 -exit $(CHECKS_DIR)/clock_views.tcl > $(VIEWS_OUT)/$(1).latency 2>&1 ; \
	  python3 $(CHECKS_DIR)/clock_views.py --corner $(firstword $(subst _, ,$(1))) \
	    --view $(call views_file,$(1)) --latency $(VIEWS_OUT)/$(1).latency ; } > $$@ 2>&1 || true
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_session,$(corner))))

check-views: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(corner).rpt)
	@sed -s -n '/^figure/,/^$$/p' $^
	$(call verdicts,clock_views,$^)

# ---------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------
# Bad views derived from the good slow view: the release 1.1 figures
# put back, the max_clock_tree_path groups unnamed, and no view at all.
# Each needs the routed build and both sign-off runs, so none runs in
# CI.
VIEWS_FAULTS  = $(VIEWS_OUT)/faults
VIEWS_RELEASE = $(CHECKS_CASES)/views_release_1p1.clock_tree
VIEWS_FAULT   = $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-views VIEWS_CORNERS=slow_1p08V_125C

check-views-faults: $(VIEWS_DIR)/vtx_top_slow.lib
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS)/release $(VIEWS_FAULTS)/no_max $(VIEWS_FAULTS)/none
# Release 1.1 figures
	python3 $(CHECKS_ROOT)/flow/vtx_top/clock_tree_view.py --model $< --table $(VIEWS_RELEASE) \
	  --out $(VIEWS_FAULTS)/release/vtx_top_slow.lib
	! $(VIEWS_FAULT) VIEWS_DIR=$(VIEWS_FAULTS)/release VIEWS_OUT=$(VIEWS_FAULTS)/release > $(VIEWS_FAULTS)/release.log 2>&1
	grep '^CHECK FAIL clock_views slow: min_clock_tree_path rise 0.636 ns, flat [0-9.]* ns, .*; max_clock_tree_path rise 0.661 ns, flat [0-9.]* ns, [0-9.]* ns apart; ' \
	  $(VIEWS_FAULTS)/release.log
# No max_clock_tree_path
	sed '/timing_type : max_clock_tree_path;/d' $< > $(VIEWS_FAULTS)/no_max/vtx_top_slow.lib
	! $(VIEWS_FAULT) VIEWS_DIR=$(VIEWS_FAULTS)/no_max VIEWS_OUT=$(VIEWS_FAULTS)/no_max > $(VIEWS_FAULTS)/no_max.log 2>&1
	grep '^CHECK FAIL clock_views slow: .*/no_max/vtx_top_slow.lib: clk has no max_clock_tree_path rise figure$$' \
	  $(VIEWS_FAULTS)/no_max.log
# No view
	! $(VIEWS_FAULT) VIEWS_DIR=$(VIEWS_FAULTS)/none VIEWS_OUT=$(VIEWS_FAULTS)/none > $(VIEWS_FAULTS)/none.log 2>&1
	grep '^CHECK FAIL clock_views slow: no view .*/none/vtx_top_slow.lib$$' $(VIEWS_FAULTS)/none.log
	@echo "FAULTS SEEN clock_views: release 1.1 figures, no max_clock_tree_path and no view each fail"
