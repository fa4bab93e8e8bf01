# =====================================================================
# Makefile: build, test and sign-off of Penkridge-VTX
# =====================================================================

SHELL    := /bin/bash
SIGNOFF  ?= signoff
JOBS     ?= 8

include flow/vtx_part/rules.mk
include flow/vtx_top/rules.mk
include signoff/checks/sim.mk
include signoff/checks/power.mk

.PHONY: test cases cases-check bench mutants early faults-demo ci
.PHONY: signoff signoff-part signoff-top signoff-checks handoff

# ---------------------------------------------------------------------
# Reference model and bench cases
# ---------------------------------------------------------------------
cases:
	python3 model/gen_cases.py

# The committed cases must be what the model writes today
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r -x flow -x checks -x antenna tests/cases build/cases

# ---------------------------------------------------------------------
# Function checks of both levels
# ---------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/vtx_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/vtx_top.bench
	$(SIGNOFF) run signoff/vtx_part.toml -j $(JOBS) --only lock,design,bench --out build/signoff/vtx_part.bench

mutants:
	$(SIGNOFF) run signoff/vtx_top.toml -j $(JOBS) --only mutants --out build/signoff/vtx_top.mutants

# ---------------------------------------------------------------------
# Constraints of both levels before routing
# ---------------------------------------------------------------------
early: vtx_part-early vtx_top-early

# ---------------------------------------------------------------------
# The project's own flow checks, each shown failing on a bad input
# ---------------------------------------------------------------------
faults-demo: vtx_part-place vtx_top-place
	! $(MAKE) --no-print-directory vtx_part-gate GATE_SDCS=$(CURDIR)/tests/cases/flow/vtx_part_misspelt_port.sdc
	! $(MAKE) --no-print-directory vtx_part-check CHECK_TARGETS=$(CURDIR)/tests/cases/flow/vtx_part_bad_targets.cfg
	! $(MAKE) --no-print-directory vtx_top-check CHECK_TARGETS=$(CURDIR)/tests/cases/flow/vtx_top_no_block_targets.cfg

# ---------------------------------------------------------------------
# Sign-off of both levels
# ---------------------------------------------------------------------
# Each level is built to GDS from the checkout, the partition first,
# since the top reads its views. The command runs in full at both
# levels, then the project's own checks run on their results. Every
# step runs even when an earlier one fails, and the target fails if any
# did.
SIGNOFF_RUNS = build/signoff

signoff-part: vtx_part-views
	$(SIGNOFF) run signoff/vtx_part.toml -j $(JOBS) --out $(SIGNOFF_RUNS)/vtx_part.full

signoff-top: vtx_top-final
	$(SIGNOFF) run signoff/vtx_top.toml -j $(JOBS) --out $(SIGNOFF_RUNS)/vtx_top.full

signoff-checks:
	@status=0 ; \
	for target in check-sim check-power check-antenna check-drc-places check-pins vtx_top-balance vtx_part-check-final vtx_top-check-final ; do \
	  $(MAKE) --no-print-directory $$target || { echo "FAILED $$target" ; status=1 ; } ; \
	done ; \
	exit $$status

signoff:
	@status=0 ; \
	for target in signoff-part signoff-top signoff-checks ; do \
	  $(MAKE) --no-print-directory $$target || { echo "FAILED $$target" ; status=1 ; } ; \
	done ; \
	exit $$status

# ---------------------------------------------------------------------
# Antennas across the partition edge
# ---------------------------------------------------------------------
# The kit's antenna deck counts a diode that only a higher metal joins,
# so a net that crosses a partition's edge can pass it and break the
# rule in manufacture. The stricter copy that flow/common/antenna_strict.py
# writes into the build counts a diode only from the step that joins it.
# antenna-faults shows it failing on a case that the kit's deck passes.
ANTENNA_OUT     = $(CURDIR)/build/checks_antenna
ANTENNA_THREADS ?= 4
ANTENNA_DECK    = $(ANTENNA_OUT)/strict.drc
ANTENNA_GDS_vtx_part = $(CURDIR)/build/vtx_part/results/ihp-sg13g2/vtx_part/base/6_final.gds
ANTENNA_GDS_vtx_top  = $(CURDIR)/build/vtx_top/results/ihp-sg13g2/vtx_top/base/6_final.gds
KIT_ANTENNA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

.PHONY: check-antenna antenna-faults

$(ANTENNA_DECK): flow/common/antenna_strict.py $(KIT_ANTENNA_DECK)
	mkdir -p $(ANTENNA_OUT)
	python3 flow/common/antenna_strict.py deck --out $@

# Deck run: name, GDS, top cell, deck
antenna_run = klayout -b -r $(4) -rd input=$(2) -rd topcell=$(3) \
  -rd report=$(ANTENNA_OUT)/$(1).lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_OUT)/$(1).log 2>&1 ; \
  python3 flow/common/antenna_strict.py judge --report $(ANTENNA_OUT)/$(1).lyrdb --name $(1) \
  | tee $(ANTENNA_OUT)/$(1).rpt

check-antenna: $(ANTENNA_DECK)
	@status=0 ; \
	for level in vtx_part vtx_top ; do \
	  rm -f $(ANTENNA_OUT)/$$level.lyrdb ; \
	  gds=$(ANTENNA_GDS_vtx_part) ; test $$level = vtx_top && gds=$(ANTENNA_GDS_vtx_top) ; \
	  $(call antenna_run,$$level,$$gds,$$level,$(ANTENNA_DECK)) ; \
	  grep -q '^CHECK PASS' $(ANTENNA_OUT)/$$level.rpt || status=1 ; \
	done ; \
	exit $$status

# A gate joined to its diode only through Metal2: the kit's deck passes
# it and the stricter one must fail it
antenna-faults: $(ANTENNA_DECK)
	rm -f $(ANTENNA_OUT)/late_diode_*.lyrdb
	klayout -b -r tests/cases/antenna/antenna_cases.py -rd out=$(ANTENNA_OUT)
	$(call antenna_run,late_diode_kit,$(ANTENNA_OUT)/late_diode.gds,antenna_case,$(KIT_ANTENNA_DECK))
	grep -q '^CHECK PASS' $(ANTENNA_OUT)/late_diode_kit.rpt
	$(call antenna_run,late_diode_strict,$(ANTENNA_OUT)/late_diode.gds,antenna_case,$(ANTENNA_DECK))
	grep -q '^CHECK FAIL antenna_strict late_diode_strict: ' $(ANTENNA_OUT)/late_diode_strict.rpt
	grep -q '^  Ant.b_Metal1  *1$$' $(ANTENNA_OUT)/late_diode_strict.rpt

# ---------------------------------------------------------------------
# Places of the top's DRC markers
# ---------------------------------------------------------------------
# The top's sign-off DRC reads the kit SRAMs inside the partitions' GDS,
# which the partition's own run takes as black boxes. drc_places.py
# passes only if every marker of the top's reports lies inside a kit
# SRAM's outline; check-drc-places-faults shows it failing on a marker
# in the logic strip.
DRC_PLACES_REPORTS ?= $(wildcard $(SIGNOFF_RUNS)/vtx_top.full/drc/*.lyrdb)
SRAM_LEF_DIR        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
DRC_PLACES = python3 signoff/checks/drc_places.py \
  --top-def build/vtx_top/results/ihp-sg13g2/vtx_top/base/6_final.def \
  --part-def build/vtx_part/results/ihp-sg13g2/vtx_part/base/6_final.def \
  --lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  --lef $(SRAM_LEF_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

.PHONY: check-drc-places check-drc-places-faults

check-drc-places:
	@test -n "$(DRC_PLACES_REPORTS)" || { echo "CHECK FAIL drc_places: no DRC report of the top"; exit 1; }
	$(DRC_PLACES) --reports $(DRC_PLACES_REPORTS)

check-drc-places-faults:
	! $(DRC_PLACES) --reports tests/cases/checks/drc_marker_in_strip.lyrdb > build/drc_places_fault.log
	grep -q '^CHECK FAIL drc_places: 1 markers outside the kit SRAMs, 1 inside' build/drc_places_fault.log

# ---------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------
# GDS, abstract, timing views, netlist, parasitics by corner and the
# constraints of each level, from the full sign-off runs and the flow,
# with the pin order and the supply reports of the top.
HANDOFF        = build/handoff
HANDOFF_MODES  = func bist shift
HANDOFF_SPEF   = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

handoff: vtx_top-handoff-views
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for level in vtx_part vtx_top ; do \
	  results=build/$$level/results/ihp-sg13g2/$$level/base ; \
	  views=build/$$level/views ; \
	  run=$(SIGNOFF_RUNS)/$$level.full ; \
	  cp $$results/6_final.gds $(HANDOFF)/$$level.gds || exit 1 ; \
	  cp $$views/$$level.lef $(HANDOFF)/$$level.lef || exit 1 ; \
	  for corner in slow typ fast ; do \
	    cp $$views/$${level}_$$corner.lib $(HANDOFF)/ || exit 1 ; \
	  done ; \
	  cp $$run/layout/final.v $(HANDOFF)/$$level.v || exit 1 ; \
	  for pair in $(HANDOFF_SPEF) ; do \
	    cp $$run/parasitics/$${pair#*:}.spef $(HANDOFF)/$${level}_$${pair%%:*}.spef || exit 1 ; \
	  done ; \
	  for mode in $(HANDOFF_MODES) ; do \
	    sed "s/common.sdc/$${level}_common.sdc/" constraints/$$level/$$mode.sdc > $(HANDOFF)/$${level}_$$mode.sdc || exit 1 ; \
	  done ; \
	  cp constraints/$$level/common.sdc $(HANDOFF)/$${level}_common.sdc ; \
	  mkdir -p $(HANDOFF)/$${level}_supply ; \
	  cp $$run/ir/*.voltage.csv $$run/ir/*.current.csv $(HANDOFF)/$${level}_supply/ || exit 1 ; \
	done
	grep -v '^#' flow/vtx_top/north_pins.txt | grep . > $(HANDOFF)/vtx_top_pins.txt
	cp $(CHECKS_OUT)/ir/both_levels.rpt $(HANDOFF)/vtx_top_supply/drop_both_levels.rpt
	cp $(CHECKS_OUT)/em/vtx_top.rpt $(HANDOFF)/vtx_top_supply/current_density.rpt
	cp $(CHECKS_OUT)/trunk/vtx_top.rpt $(HANDOFF)/vtx_top_supply/clock_trunk.rpt
	ls -l $(HANDOFF)

# ---------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------
# The function checks and the flow run side by side
test:
	$(MAKE) --no-print-directory cases-check
	$(MAKE) --no-print-directory antenna-faults
	$(MAKE) --no-print-directory check-pins-faults
	$(SIGNOFF) run signoff/vtx_top.toml -j 8 --only lock,design,bench,coverage,mutants \
	  --out build/signoff/vtx_top.ci > build/ci_function.log 2>&1 & function=$$! ; \
	$(MAKE) --no-print-directory VTX_PART_VIEW_SOURCE=placed vtx_part-gate vtx_part-check vtx_top-check faults-demo early ; flow=$$? ; \
	wait $$function ; status=$$? ; \
	cat build/ci_function.log ; \
	test $$flow = 0 && test $$status = 0
	$(SIGNOFF) run signoff/vtx_part.toml -j 8 --only lock,design,bench --out build/signoff/vtx_part.ci

ci:
	bash .ci/run
