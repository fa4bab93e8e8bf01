# =====================================================================
# power.mk: flat timing, static drop, current density, clock trunks
# =====================================================================

CHECKS_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))
CHECKS_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT     := $(abspath $(CHECKS_DIR)/../..)
CHECKS_OUT      ?= $(CHECKS_ROOT)/build/checks_power
CHECKS_CASES     = $(CHECKS_ROOT)/tests/cases/checks

.PHONY: check-power check-flat check-ir check-em check-trunk check-power-faults
.PHONY: checks-power-force

checks-power-force:

# ---------------------------------------------------------------------
# Inputs: each level's full sign-off run
# ---------------------------------------------------------------------
TOP_SIGNOFF  ?= $(CHECKS_ROOT)/build/signoff/vtx_top.full
PART_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/vtx_part.full

TOP_REPORT      ?= $(TOP_SIGNOFF)/report.json
PART_REPORT     ?= $(PART_SIGNOFF)/report.json
TOP_NETLIST     ?= $(TOP_SIGNOFF)/layout/final.v
PART_NETLIST    ?= $(PART_SIGNOFF)/layout/final.v
TOP_LAYOUT      ?= $(TOP_SIGNOFF)/layout/final.odb
PART_LAYOUT     ?= $(PART_SIGNOFF)/layout/final.odb
TOP_PARASITICS  ?= $(TOP_SIGNOFF)/parasitics
PART_PARASITICS ?= $(PART_SIGNOFF)/parasitics
TOP_IR          ?= $(TOP_SIGNOFF)/ir
PART_IR         ?= $(PART_SIGNOFF)/ir

TOP_LIMITS      ?= $(CHECKS_ROOT)/signoff/vtx_top.limits.toml
PART_LIMITS     ?= $(CHECKS_ROOT)/signoff/vtx_part.limits.toml
CHECKS_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LIB        ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

PARTITIONS ?= u_part0 u_part1 u_part2 u_part3

# Liberty by corner; the SRAMs' fast view is characterized at -55 C
CORNER_LIBS_slow_1p08V_125C = $(CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
CORNER_LIBS_typ_1p20V_25C = $(CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
CORNER_LIBS_fast_1p32V_m40C = $(CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# Verdict lines of several reports; a report without one fails
define verdicts
@failed=0 ; \
	for report in $(2) ; do \
	  verdict=$$(grep -E '^CHECK (PASS|FAIL)' $$report | tail -1) ; \
	  test -n "$$verdict" || { tail -5 $$report ; verdict="CHECK FAIL $(1) $$(basename $$report .rpt): no verdict, see $$report" ; } ; \
	  echo "$$verdict" ; \
	  case "$$verdict" in "CHECK PASS"*) ;; *) failed=$$((failed + 1)) ;; esac ; \
	done ; \
	$(if $(word 2,$(2)),echo "CHECK $$(test $$failed = 0 && echo PASS || echo FAIL) $(1): $$failed of $(words $(2)) runs fail" ;) \
	test $$failed = 0
endef

# ---------------------------------------------------------------------
# All four
# ---------------------------------------------------------------------
check-power:
	@status=0 ; \
	for check in check-ir check-em check-trunk check-flat ; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || status=1 ; \
	done ; \
	exit $$status

# ---------------------------------------------------------------------
# Flat timing of both levels
# ---------------------------------------------------------------------
FLAT_MODES         ?= func bist shift
FLAT_CORNERS       ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLAT_SETUP_CORNERS ?= slow_1p08V_125C
FLAT_SKEW_LIMIT    ?= 0.150
FLAT_SDC_func      ?= $(CHECKS_ROOT)/constraints/vtx_top/func.sdc
FLAT_SDC_bist      ?= $(CHECKS_ROOT)/constraints/vtx_top/bist.sdc
FLAT_SDC_shift     ?= $(CHECKS_ROOT)/constraints/vtx_top/shift.sdc
FLAT_OUT           ?= $(CHECKS_OUT)/flat

FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).rpt))

# Parasitics of both levels joined at the partition pins, one corner
$(FLAT_OUT)/%/top.spef: checks-power-force
	mkdir -p $(FLAT_OUT)/$*
	rm -f $(FLAT_OUT)/$*/*.spef
	python3 $(CHECKS_DIR)/flat_timing.py --top $(TOP_PARASITICS)/$*.spef \
	  --partition $(PART_PARASITICS)/$*.spef --instances $(PARTITIONS) --out $(FLAT_OUT)/$* \
	  > $(FLAT_OUT)/$*/join.log 2>&1 || true
	@cat $(FLAT_OUT)/$*/join.log

# One sta session a mode and corner
define flat_session
$(FLAT_OUT)/$(1)_$(2).rpt: $(FLAT_OUT)/$(2)/top.spef
	cd $(CHECKS_ROOT) && \
	  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(CORNER_LIBS_$(2))" FLAT_SDC=$(FLAT_SDC_$(1)) \
	  FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_PART_NETLIST=$(PART_NETLIST) \
	  FLAT_SPEF_DIR=$(FLAT_OUT)/$(2) FLAT_PARTITIONS="$(PARTITIONS)" FLAT_OUT=$(FLAT_OUT) \
	  FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_SETUP_CORNERS="$(FLAT_SETUP_CORNERS)" \
	  sta -no_init -exit $(CHECKS_DIR)/flat_timing.tcl > $$@ 2>&1 || true
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

check-flat: $(FLAT_REPORTS)
	$(call verdicts,flat_timing,$^)

# ---------------------------------------------------------------------
# Static drop of both levels
# ---------------------------------------------------------------------
IR_OUT ?= $(CHECKS_OUT)/ir

check-ir:
	@mkdir -p $(IR_OUT)
	python3 $(CHECKS_DIR)/ir_total.py --top-report $(TOP_REPORT) --part-report $(PART_REPORT) \
	  --top-run $(TOP_SIGNOFF) --part-run $(PART_SIGNOFF) --top-limits $(TOP_LIMITS) --part-limits $(PART_LIMITS) > $(IR_OUT)/both_levels.rpt 2>&1 || true
	@grep -v '^CHECK ' $(IR_OUT)/both_levels.rpt || true
	$(call verdicts,ir_total,$(IR_OUT)/both_levels.rpt)

# ---------------------------------------------------------------------
# Supply current density of each level
# ---------------------------------------------------------------------
EM_LEVELS ?= vtx_part vtx_top
EM_OUT    ?= $(CHECKS_OUT)/em

EM_LAYOUT_vtx_part = $(PART_LAYOUT)
EM_LAYOUT_vtx_top  = $(TOP_LAYOUT)
EM_IR_vtx_part     = $(PART_IR)
EM_IR_vtx_top      = $(TOP_IR)
EM_RUN_vtx_part    = $(PART_SIGNOFF)
EM_RUN_vtx_top     = $(TOP_SIGNOFF)

# Supply shapes from the layout, then the solver's segments against them
$(EM_OUT)/%.rpt: checks-power-force
	mkdir -p $(EM_OUT)
	{ DENSITY_LAYOUT=$(EM_LAYOUT_$*) DENSITY_SHAPES=$(EM_OUT)/$*.shapes \
	    openroad -no_init -exit $(CHECKS_DIR)/current_density.tcl && \
	  python3 $(CHECKS_DIR)/current_density.py --level $* --lef $(CHECKS_TECH_LEF) \
	    --shapes $(EM_OUT)/$*.shapes --ir $(EM_IR_$*) --run $(EM_RUN_$*) ; } > $@ 2>&1 || true

check-em: $(foreach level,$(EM_LEVELS),$(EM_OUT)/$(level).rpt)
	@sed -s -n '/^run /,$$p' $^ | grep -v '^CHECK ' || true
	$(call verdicts,current_density,$^)

# ---------------------------------------------------------------------
# Clock trunks from the top's clock port to each partition
# ---------------------------------------------------------------------
# The largest extraction, slow with max RC, gives the trunk current.
TRUNK_CORNER      ?= slow_1p08V_125C
TRUNK_LAYOUT      ?= $(TOP_LAYOUT)
TRUNK_SPEF        ?= $(TOP_PARASITICS)/$(TRUNK_CORNER).spef
TRUNK_PART_LAYOUT ?= $(PART_LAYOUT)
TRUNK_PART_SPEF   ?= $(PART_PARASITICS)/$(TRUNK_CORNER).spef
TRUNK_SINKS       ?= $(addsuffix /clk,$(PARTITIONS))
TRUNK_SUPPLY      ?= 1.2
TRUNK_PERIOD_NS   ?= 8.333
TRUNK_OUT         ?= $(CHECKS_OUT)/trunk
TRUNK_RUN         ?= $(TOP_SIGNOFF)

check-trunk:
	@mkdir -p $(TRUNK_OUT)
	{ python3 $(CHECKS_DIR)/signoff_run.py $(TRUNK_RUN) && echo && cd $(CHECKS_ROOT) && \
	  TRUNK_LIBS="$(CORNER_LIBS_$(TRUNK_CORNER))" TRUNK_LAYOUT=$(TRUNK_LAYOUT) TRUNK_SPEF=$(TRUNK_SPEF) \
	  TRUNK_PART_LAYOUT=$(TRUNK_PART_LAYOUT) TRUNK_PART_SPEF=$(TRUNK_PART_SPEF) \
	  TRUNK_SINKS="$(TRUNK_SINKS)" TRUNK_SUPPLY=$(TRUNK_SUPPLY) TRUNK_PERIOD_NS=$(TRUNK_PERIOD_NS) \
	  TRUNK_TECH_LEF=$(CHECKS_TECH_LEF) \
	  openroad -no_init -exit $(CHECKS_DIR)/clock_trunk.tcl ; } > $(TRUNK_OUT)/vtx_top.rpt 2>&1 || true
	@sed -n '/^run /,/^power /p;/^clock trunks/,$$p' $(TRUNK_OUT)/vtx_top.rpt | grep -v '^CHECK ' || true
	$(call verdicts,clock_trunk,$(TRUNK_OUT)/vtx_top.rpt)

# ---------------------------------------------------------------------
# Drop map of the top
# ---------------------------------------------------------------------
# A picture of the top's ir run, not a check
DROP_OUT       ?= $(CHECKS_OUT)/drop
DROP_BLOCK_LEF ?= $(CHECKS_ROOT)/build/vtx_part/views/vtx_part.lef

.PHONY: drop-map

drop-map:
	mkdir -p $(DROP_OUT)
	set -o pipefail ; python3 $(CHECKS_DIR)/drop_map.py --run $(TOP_SIGNOFF) --block-lef $(DROP_BLOCK_LEF) \
	  --png $(DROP_OUT)/vtx_top_drop.png | tee $(DROP_OUT)/vtx_top_drop.log

# ---------------------------------------------------------------------
# Each check fails on a bad input, for the reason expected
# ---------------------------------------------------------------------
FAULTS_OUT ?= $(CHECKS_OUT)/faults

# The partition's currents times ten
$(FAULTS_OUT)/currents/%.current.csv: $(PART_IR)/%.current.csv
	mkdir -p $(dir $@)
	awk -F, 'BEGIN { OFS = "," } NR == 1 { print ; next } { $$7 = 10 * $$7 ; print }' $< > $@

check-power-faults: $(FAULTS_OUT)/currents/VDD.current.csv $(FAULTS_OUT)/currents/VSS.current.csv
# Functional mode at 5 ns
	! $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-flat FLAT_MODES=func FLAT_CORNERS=slow_1p08V_125C \
	  FLAT_SDC_func=$(CHECKS_CASES)/timing_tight_period.sdc FLAT_OUT=$(FAULTS_OUT)/flat \
	  > $(FAULTS_OUT)/flat.log 2>&1
	grep "^CHECK FAIL flat_timing func slow_1p08V_125C: setup WNS -" $(FAULTS_OUT)/flat.log
# A top report 1.7% down on VDD
	! $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-ir TOP_REPORT=$(CHECKS_CASES)/power_ir_top_over.json \
	  IR_OUT=$(FAULTS_OUT)/drop > $(FAULTS_OUT)/ir.log 2>&1
	grep "^CHECK FAIL ir_total: VDD [0-9.]*% at 1.25 times over 2.00%" $(FAULTS_OUT)/ir.log
# The partition's currents times ten
	! $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-em EM_LEVELS=vtx_part PART_IR=$(FAULTS_OUT)/currents \
	  EM_OUT=$(FAULTS_OUT)/em > $(FAULTS_OUT)/em.log 2>&1
	grep "^CHECK FAIL current_density vtx_part: Metal1 .* of the derated limit" $(FAULTS_OUT)/em.log
# The partition's clock port net as a trunk, with 50 pF
	! $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-trunk TRUNK_LAYOUT=$(PART_LAYOUT) TRUNK_SINKS=clkbuf_0_clk/A \
	  TRUNK_SPEF=$(CHECKS_CASES)/power_trunk_heavy.spef TRUNK_OUT=$(FAULTS_OUT)/trunk \
	  > $(FAULTS_OUT)/trunk.log 2>&1
	grep "^CHECK FAIL clock_trunk:.*[:;] clk at [0-9]*% of the derated limit" $(FAULTS_OUT)/trunk.log
	@echo "CHECK PASS check-power-faults: each check failed on its bad input"
