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
include signoff/checks/views.mk
include eco/spare_dry_run/rules.mk

.PHONY: test cases cases-check bench bench-lanes6 mutants early faults-demo ci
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
# Bench of a six-lane build
# ---------------------------------------------------------------------
# The design also accepts LANES = 6, set in vtx_pkg.sv. The bench is
# built on a copy of the package with six lanes and runs the lanes6 case
# alone: the length of MBIST_STATUS and its fail map. The reference
# model has eight lanes, so the traffic cases do not run here.
# LANES6_RTL names another folder of the same sources.
LANES6_OUT  = $(CURDIR)/build/bench_lanes6
LANES6_RTL ?= $(CURDIR)/rtl
LANES6_SRC  = $(filter-out %/vtx_pkg.sv,$(addprefix $(abspath $(LANES6_RTL))/,$(notdir $(SIM_RTL))))
LANES6_TB   = tb/vtx_tb_pkg.sv tb/sram_1p_512x64_model.sv tb/sram_2p_256x32_model.sv

bench-lanes6: $(SIM_WORK)/cells.v
	rm -rf $(LANES6_OUT) && mkdir -p $(LANES6_OUT)
	sed 's/^\(  localparam int LANES *= *\)8;/\16;/' $(LANES6_RTL)/vtx_pkg.sv > $(LANES6_OUT)/vtx_pkg.sv
	grep -q '^  localparam int LANES *= *6;' $(LANES6_OUT)/vtx_pkg.sv
	$(call sim_verilate,vtx_tb,$(LANES6_OUT)/obj,--timescale 1ns/1ps $< $(LANES6_OUT)/vtx_pkg.sv \
	  $(LANES6_TB) $(LANES6_SRC) tb/vtx_tb.sv)
	@$(LANES6_OUT)/obj/vtx_tb +test=lanes6 +period_ns=8.333 > $(LANES6_OUT)/run.log 2>&1 ; \
	grep -E '^(run |BENCH )' $(LANES6_OUT)/run.log ; \
	if grep -q '^BENCH PASS$$' $(LANES6_OUT)/run.log && ! grep -q 'BENCH FAIL\|%Error' $(LANES6_OUT)/run.log ; then \
	  echo "CHECK PASS bench-lanes6: MBIST_STATUS length and fail map with LANES = 6" ; \
	else \
	  echo "CHECK FAIL bench-lanes6: see $(LANES6_OUT)/run.log" ; exit 1 ; \
	fi

# ---------------------------------------------------------------------
# Constraints of both levels before routing
# ---------------------------------------------------------------------
early: vtx_part-early vtx_top-early

# ---------------------------------------------------------------------
# The project's own flow checks, each shown failing on a bad input
# ---------------------------------------------------------------------
# The spare case is the placed partition less the groups in the band
# between its two lowest banks, written by tests/cases/flow/spares_drop_band.tcl
SPARES_FAULTS = $(CURDIR)/build/checks_spares

faults-demo: vtx_part-place vtx_top-place
	! $(MAKE) --no-print-directory vtx_part-gate GATE_SDCS=$(CURDIR)/tests/cases/flow/vtx_part_misspelt_port.sdc
	! $(MAKE) --no-print-directory vtx_part-check CHECK_TARGETS=$(CURDIR)/tests/cases/flow/vtx_part_bad_targets.cfg
	! $(MAKE) --no-print-directory vtx_top-check CHECK_TARGETS=$(CURDIR)/tests/cases/flow/vtx_top_no_block_targets.cfg
	! $(MAKE) --no-print-directory vtx_top-check CHECK_TARGETS=$(CURDIR)/tests/cases/flow/vtx_top_one_chain_length_targets.cfg
	rm -rf $(SPARES_FAULTS) && mkdir -p $(SPARES_FAULTS)
	SPARES_CASE_ODB=$(VTX_PART_RESULTS)/3_place.odb SPARES_CASE_OUT=$(SPARES_FAULTS)/no_band.odb \
	  openroad -no_init -no_splash -exit tests/cases/flow/spares_drop_band.tcl > $(SPARES_FAULTS)/no_band_case.log 2>&1 \
	  || { tail -5 $(SPARES_FAULTS)/no_band_case.log ; exit 1 ; }
	! $(MAKE) --no-print-directory vtx_part-check CHECK_ODB=$(SPARES_FAULTS)/no_band.odb \
	  SPARES_LIST=$(SPARES_FAULTS)/no_band.tsv > $(SPARES_FAULTS)/no_band.log 2>&1
	grep -q '^CHECK FAIL spares vtx_part: 1 problems (coverage), ' $(SPARES_FAULTS)/no_band.log
	grep -q '^  coverage: [0-9]* cells farther than 150 um from every group, within ([0-9.]*, 1[45][0-9].[0-9]) to ([0-9.]*, 2[56][0-9].[0-9]), ' \
	  $(SPARES_FAULTS)/no_band.log

# ---------------------------------------------------------------------
# Sign-off of both levels
# ---------------------------------------------------------------------
# Each level is built to GDS from the checkout, the partition first,
# since the top reads its views. The partition's sign-off runs while the
# top is built, and the top's after it, since the top's run reads the
# partition's. The project's own checks then run on their results.
# Every step runs even when an earlier one fails, and the target fails
# if any did. The steps ask for the final database files, never for the
# flow's finish again, which would merge a GDS anew.
SIGNOFF_RUNS = build/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_PART_JOBS ?= 6

signoff-part: vtx_part-views
	$(SIGNOFF) run signoff/vtx_part.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/vtx_part.full

signoff-top: $(VTX_TOP_FINAL)/6_final.odb
	$(SIGNOFF) run signoff/vtx_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/vtx_top.full

signoff-checks:
	@status=0 ; \
	for target in check-sim check-power check-views check-antenna check-drc-places check-pins vtx_top-balance vtx_part-check-final vtx_top-check-final ; do \
	  $(MAKE) --no-print-directory $$target || { echo "FAILED $$target" ; status=1 ; } ; \
	done ; \
	exit $$status

signoff:
	@status=0 ; \
	$(MAKE) --no-print-directory vtx_part-views || { echo "FAILED vtx_part-views" ; status=1 ; } ; \
	$(MAKE) --no-print-directory signoff-part SIGNOFF_JOBS=$(SIGNOFF_PART_JOBS) > build/signoff_part.log 2>&1 & part=$$! ; \
	$(MAKE) --no-print-directory vtx_top-final || { echo "FAILED vtx_top-final" ; status=1 ; } ; \
	wait $$part || { echo "FAILED signoff-part" ; status=1 ; } ; \
	cat build/signoff_part.log ; \
	$(MAKE) --no-print-directory signoff-top || { echo "FAILED signoff-top" ; status=1 ; } ; \
	$(MAKE) --no-print-directory signoff-checks || { echo "FAILED signoff-checks" ; status=1 ; } ; \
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
# it and the stricter one must fail it. A gate at a ratio of 210 must
# be listed and let stand.
antenna-faults: $(ANTENNA_DECK)
	rm -f $(ANTENNA_OUT)/late_diode_*.lyrdb $(ANTENNA_OUT)/marginal_*.lyrdb
	klayout -b -r tests/cases/antenna/antenna_cases.py -rd out=$(ANTENNA_OUT)
	$(call antenna_run,late_diode_kit,$(ANTENNA_OUT)/late_diode.gds,antenna_case,$(KIT_ANTENNA_DECK))
	grep -q '^CHECK PASS' $(ANTENNA_OUT)/late_diode_kit.rpt
	$(call antenna_run,late_diode_strict,$(ANTENNA_OUT)/late_diode.gds,antenna_case,$(ANTENNA_DECK))
	grep -q '^CHECK FAIL antenna_strict late_diode_strict: ' $(ANTENNA_OUT)/late_diode_strict.rpt
	grep -q '^  Ant.b_Metal1  *1$$' $(ANTENNA_OUT)/late_diode_strict.rpt
	$(call antenna_run,marginal_strict,$(ANTENNA_OUT)/marginal.gds,antenna_case,$(ANTENNA_DECK))
	grep -q '^  stands: Ant.b_Metal1  *ratio 210.00 of 200' $(ANTENNA_OUT)/marginal_strict.rpt
	grep -q '^CHECK PASS antenna_strict marginal_strict: 7 items' $(ANTENNA_OUT)/marginal_strict.rpt

# ---------------------------------------------------------------------
# Places of the top's DRC markers
# ---------------------------------------------------------------------
# The top's sign-off DRC reads the kit SRAMs inside the partitions' GDS,
# which the partition's own run takes as black boxes, and only a part
# of each partition's shapes near its edge. drc_places.py passes only
# if every marker of the top's reports lies inside a kit SRAM's outline,
# or lies inside a partition and is not repeated by the kit's full DRC
# on a window of the whole merged layout around it.
# check-drc-places-faults shows it failing on a marker in the logic
# strip, on a partition marker that the window repeats and on a second
# look that cannot run, and passing on one that the window does not
# repeat.
DRC_PLACES_REPORTS ?= $(wildcard $(SIGNOFF_RUNS)/vtx_top.full/drc/*.lyrdb)
DRC_PLACES_OUT      = $(CURDIR)/build/checks_drc_places
SRAM_LEF_DIR        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
KIT_DRC             = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DRC_PLACES = python3 signoff/checks/drc_places.py \
  --top-def build/vtx_top/results/ihp-sg13g2/vtx_top/base/6_final.def \
  --part-def build/vtx_part/results/ihp-sg13g2/vtx_part/base/6_final.def \
  --lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  --lef $(SRAM_LEF_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  --kit-drc $(KIT_DRC)

.PHONY: check-drc-places check-drc-places-faults

check-drc-places:
	@test -n "$(DRC_PLACES_REPORTS)" || { echo "CHECK FAIL drc_places: no DRC report of the top"; exit 1; }
	rm -rf $(DRC_PLACES_OUT)/top
	$(DRC_PLACES) --gds $(ANTENNA_GDS_vtx_top) --work $(DRC_PLACES_OUT)/top --reports $(DRC_PLACES_REPORTS)

check-drc-places-faults:
	rm -rf $(DRC_PLACES_OUT)/faults ; mkdir -p $(DRC_PLACES_OUT)/faults
	! $(DRC_PLACES) --reports tests/cases/checks/drc_marker_in_strip.lyrdb > build/drc_places_fault.log
	grep -q '^CHECK FAIL drc_places: 1 markers outside the kit SRAMs, 1 inside' build/drc_places_fault.log
	klayout -b -r tests/cases/checks/drc_partition_cases.py -rd out=$(DRC_PLACES_OUT)/faults
	! $(DRC_PLACES) --gds $(DRC_PLACES_OUT)/faults/lone_pad.gds --work $(DRC_PLACES_OUT)/faults/lone \
	  --reports tests/cases/checks/drc_marker_in_partition.lyrdb > build/drc_places_lone.log
	grep -q '^  stands: M2.d at (1376.535, 1135.535), inside a partition' build/drc_places_lone.log
	grep -q '^CHECK FAIL drc_places: 1 markers outside the kit SRAMs, 0 inside' build/drc_places_lone.log
	! $(DRC_PLACES) --gds $(DRC_PLACES_OUT)/faults/lone_pad.gds --work $(DRC_PLACES_OUT)/faults/norun \
	  --kit-drc $(DRC_PLACES_OUT)/faults/missing_run_drc.py \
	  --reports tests/cases/checks/drc_marker_in_partition.lyrdb > build/drc_places_norun.log
	grep -q '^CHECK FAIL drc_places: 1 second looks could not run or be read' build/drc_places_norun.log
	$(DRC_PLACES) --gds $(DRC_PLACES_OUT)/faults/joined_pad.gds --work $(DRC_PLACES_OUT)/faults/joined \
	  --reports tests/cases/checks/drc_marker_in_partition.lyrdb > build/drc_places_joined.log
	grep -q '^CHECK PASS drc_places: 0 markers inside the kit SRAMs, 1 partition markers' build/drc_places_joined.log

# ---------------------------------------------------------------------
# Hand-off to chip integration
# ---------------------------------------------------------------------
# GDS, abstract, timing views, netlist, parasitics by corner and the
# constraints of each mode for both levels, with the pin table, the
# supply reports, the spare lists and a manifest. Everything comes from
# the databases that each level's sign-off run judged, and the handoff
# never rebuilds one, so a missing view stops it (make vtx_part-views,
# make vtx_top-handoff-views). The pin check, the supply reports, the
# spare check and the manifest all run, and the target fails if any of
# them failed.
HANDOFF              = build/handoff
HANDOFF_SOURCES      = build/handoff.sources
HANDOFF_LOGS         = build/handoff.logs
HANDOFF_MODES        = func bist shift
HANDOFF_CORNERS      = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_RUN_vtx_part ?= $(SIGNOFF_RUNS)/vtx_part.full
HANDOFF_RUN_vtx_top  ?= $(SIGNOFF_RUNS)/vtx_top.full
HANDOFF_PART_VIEWS   = build/vtx_part/views

# Short corner name of the views and parasitics: slow, typ or fast
corner_short = $(firstword $(subst _, ,$(1)))

HANDOFF_LIBS_vtx_part = $(CORNER_LIBS_$(1))
HANDOFF_LIBS_vtx_top  = $(CELL_LIB)/sg13g2_stdcell_$(1).lib $(HANDOFF_PART_VIEWS)/vtx_part_$(call corner_short,$(1)).lib

# Copy: source, name in the handoff, level whose run it belongs to
handoff_copy = cp $(1) $(HANDOFF)/$(2) && printf '%s\t%s\t%s\n' $(2) $(1) $(3) >> $(HANDOFF_SOURCES)

# Constraints of one level and mode, resolved in sta on the final netlist
define handoff_sdc
	$(foreach corner,$(HANDOFF_CORNERS),SDC_LIBS_$(corner)="$(call HANDOFF_LIBS_$(1),$(corner))" \
	  SDC_SPEF_$(corner)=$(HANDOFF_RUN_$(1))/parasitics/$(corner).spef) \
	  SDC_CORNERS="$(HANDOFF_CORNERS)" SDC_NETLISTS=$(HANDOFF_RUN_$(1))/layout/final.v SDC_DESIGN=$(1) \
	  SDC_MODE_FILE=constraints/$(1)/$(2).sdc SDC_OUT=$(HANDOFF)/$(1)_$(2).sdc \
	  sta -no_init -threads 1 -exit flow/common/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/sdc_$(1)_$(2).log ; exit 1 ; }
	printf '%s\t%s\t%s\n' $(1)_$(2).sdc constraints/$(1)/$(2).sdc $(1) >> $(HANDOFF_SOURCES)

endef

.PHONY: handoff-views handoff-reports handoff-spares

handoff:
	@status=0 ; \
	for target in vtx_top-handoff-views handoff-views handoff-reports handoff-spares ; do \
	  $(MAKE) --no-print-directory $$target || { echo "FAILED $$target" ; status=1 ; } ; \
	done ; \
	python3 flow/common/handoff_manifest.py --handoff $(HANDOFF) --sources $(HANDOFF_SOURCES) \
	  --run vtx_part=$(HANDOFF_RUN_vtx_part) --run vtx_top=$(HANDOFF_RUN_vtx_top) \
	  --out $(HANDOFF)/MANIFEST || status=1 ; \
	exit $$status

handoff-views:
	rm -rf $(HANDOFF) $(HANDOFF_LOGS) $(HANDOFF_SOURCES) && mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	for level in vtx_part vtx_top ; do \
	  results=build/$$level/results/ihp-sg13g2/$$level/base ; \
	  views=build/$$level/views ; \
	  run=$$(test $$level = vtx_top && echo $(HANDOFF_RUN_vtx_top) || echo $(HANDOFF_RUN_vtx_part)) ; \
	  $(call handoff_copy,$$results/6_final.gds,$$level.gds,$$level) || exit 1 ; \
	  $(call handoff_copy,$$views/$$level.lef,$$level.lef,$$level) || exit 1 ; \
	  $(call handoff_copy,$$run/layout/final.v,$$level.v,$$level) || exit 1 ; \
	  for corner in $(HANDOFF_CORNERS) ; do \
	    short=$${corner%%_*} ; \
	    $(call handoff_copy,$$views/$${level}_$$short.lib,$${level}_$$short.lib,$$level) || exit 1 ; \
	    $(call handoff_copy,$$run/parasitics/$$corner.spef,$${level}_$$short.spef,$$level) || exit 1 ; \
	  done ; \
	  mkdir -p $(HANDOFF)/$${level}_supply ; \
	  for rail in VDD VSS ; do \
	    $(call handoff_copy,$$run/ir/$$rail.voltage.csv,$${level}_supply/$$rail.voltage.csv,$$level) || exit 1 ; \
	    $(call handoff_copy,$$run/ir/$$rail.current.csv,$${level}_supply/$$rail.current.csv,$$level) || exit 1 ; \
	  done ; \
	done
	$(foreach level,vtx_part vtx_top,$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(level),$(mode))))

# Pin table, supply reports and drop map, from the runs named above
handoff-reports:
	@mkdir -p $(HANDOFF)/vtx_top_supply $(HANDOFF)/vtx_part_supply $(HANDOFF_LOGS)
	@status=0 ; \
	for target in check-pins check-ir check-em check-trunk drop-map ; do \
	  $(MAKE) --no-print-directory $$target TOP_SIGNOFF=$(abspath $(HANDOFF_RUN_vtx_top)) \
	    PART_SIGNOFF=$(abspath $(HANDOFF_RUN_vtx_part)) > $(HANDOFF_LOGS)/$$target.log 2>&1 \
	    || { echo "FAILED $$target, see $(HANDOFF_LOGS)/$$target.log" ; status=1 ; } ; \
	done ; \
	$(call handoff_copy,$(PINS_OUT)/vtx_top_pins.inc,vtx_top_pins.inc,vtx_top) || status=1 ; \
	$(call handoff_copy,$(PINS_OUT)/vtx_top_pins.tsv,vtx_top_pins.tsv,vtx_top) || status=1 ; \
	$(call handoff_copy,$(CHECKS_OUT)/ir/both_levels.rpt,vtx_top_supply/drop_both_levels.rpt,vtx_top) || status=1 ; \
	$(call handoff_copy,$(CHECKS_OUT)/em/vtx_top.rpt,vtx_top_supply/current_density.rpt,vtx_top) || status=1 ; \
	$(call handoff_copy,$(CHECKS_OUT)/em/vtx_part.rpt,vtx_part_supply/current_density.rpt,vtx_part) || status=1 ; \
	$(call handoff_copy,$(CHECKS_OUT)/trunk/vtx_top.rpt,vtx_top_supply/clock_trunk.rpt,vtx_top) || status=1 ; \
	$(call handoff_copy,$(CHECKS_OUT)/drop/vtx_top_drop.png,vtx_top_supply/drop_map.png,vtx_top) || status=1 ; \
	exit $$status

# Spare list of each final database, for ECOs after release, with the
# report of its spare target. The list is written before the target is
# judged, so a failing check still hands off the spares that are there.
# The database is marked old (-o) to keep the check from rebuilding it.
handoff-spares:
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	@status=0 ; \
	for level in vtx_part vtx_top ; do \
	  final=$(CURDIR)/build/$$level/results/ihp-sg13g2/$$level/base/6_final.odb ; \
	  test -f $$final || { echo "FAILED $$level-check-final: no final database $$final" ; status=1 ; continue ; } ; \
	  $(MAKE) --no-print-directory -o $$final $$level-check-final > $(HANDOFF_LOGS)/$$level-check-final.log 2>&1 \
	    || { echo "FAILED $$level-check-final, see $(HANDOFF_LOGS)/$$level-check-final.log" ; status=1 ; } ; \
	  $(call handoff_copy,build/$$level/spares/$${level}_final.tsv,$${level}_spares.tsv,$$level) || status=1 ; \
	  $(call handoff_copy,build/$$level/spares/$${level}_final.rpt,$${level}_spares.rpt,$$level) || status=1 ; \
	done ; \
	exit $$status

# A view whose checksum differs from the one its run recorded must fail
# the manifest, and the same view under a run that recorded it must pass
HANDOFF_FAULTS = build/handoff_faults
HANDOFF_CASE   = tests/cases/checks/handoff_view.txt

.PHONY: handoff-manifest-faults

handoff-manifest-faults:
	rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)/handoff $(HANDOFF_FAULTS)/run_same
	cp $(HANDOFF_CASE) $(HANDOFF_FAULTS)/handoff/vtx_top.gds
	printf 'vtx_top.gds\t%s\tvtx_top\n' $(HANDOFF_CASE) > $(HANDOFF_FAULTS)/sources
	! python3 flow/common/handoff_manifest.py --handoff $(HANDOFF_FAULTS)/handoff --sources $(HANDOFF_FAULTS)/sources \
	  --run vtx_top=tests/cases/checks/handoff_run --out $(HANDOFF_FAULTS)/handoff/MANIFEST > $(HANDOFF_FAULTS)/differs.log
	grep -q '^  vtx_top.gds: $(HANDOFF_CASE) differs from the file that tests/cases/checks/handoff_run judged$$' \
	  $(HANDOFF_FAULTS)/differs.log
	sed "s/\"[0-9a-f]\{64\}\"/\"$$(sha256sum $(HANDOFF_CASE) | cut -c1-64)\"/" tests/cases/checks/handoff_run/report.json \
	  > $(HANDOFF_FAULTS)/run_same/report.json
	python3 flow/common/handoff_manifest.py --handoff $(HANDOFF_FAULTS)/handoff --sources $(HANDOFF_FAULTS)/sources \
	  --run vtx_top=$(HANDOFF_FAULTS)/run_same --out $(HANDOFF_FAULTS)/handoff/MANIFEST > $(HANDOFF_FAULTS)/same.log
	@echo "FAULTS SEEN handoff_manifest: a view unlike the judged one fails, the judged one passes"

# ---------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------
# The function checks and the flow run side by side
test:
	$(MAKE) --no-print-directory cases-check
	$(MAKE) --no-print-directory bench-lanes6
	$(MAKE) --no-print-directory antenna-faults
	$(MAKE) --no-print-directory check-pins-faults
	$(MAKE) --no-print-directory handoff-manifest-faults
	$(SIGNOFF) run signoff/vtx_top.toml -j 8 --only lock,design,bench,coverage,mutants \
	  --out build/signoff/vtx_top.ci > build/ci_function.log 2>&1 & function=$$! ; \
	$(MAKE) --no-print-directory VTX_PART_VIEW_SOURCE=placed vtx_part-gate vtx_part-check vtx_top-check faults-demo early ; flow=$$? ; \
	wait $$function ; status=$$? ; \
	cat build/ci_function.log ; \
	test $$flow = 0 && test $$status = 0
	$(SIGNOFF) run signoff/vtx_part.toml -j 8 --only lock,design,bench --out build/signoff/vtx_part.ci

ci:
	bash .ci/run

# ---------------------------------------------------------------------
# Cell counts against the size estimate
# ---------------------------------------------------------------------
.PHONY: cell-count

cell-count:
	@set -o pipefail ; for level in vtx_part vtx_top ; do \
	  results=build/$$level/results/ihp-sg13g2/$$level/base ; \
	  COUNT_LEVEL=$$level COUNT_ODBS="synth $$results/1_synth.odb placed $$results/3_place.odb final $$results/6_final.odb" \
	    openroad -no_init -exit flow/common/cell_count.tcl 2>&1 | grep -E '^(vtx_|CHECK)' || exit 1 ; \
	done
