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

.PHONY: test cases cases-check bench mutants early faults-demo ci signoff

# ---------------------------------------------------------------------
# Reference model and bench cases
# ---------------------------------------------------------------------
cases:
	python3 model/gen_cases.py

# The committed cases must be what the model writes today
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r -x flow -x checks tests/cases build/cases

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
# Continuous integration
# ---------------------------------------------------------------------
# The function checks and the flow run side by side
test:
	$(MAKE) --no-print-directory cases-check
	$(SIGNOFF) run signoff/vtx_top.toml -j 8 --only lock,design,bench,coverage,mutants \
	  --out build/signoff/vtx_top.ci > build/ci_function.log 2>&1 & function=$$! ; \
	$(MAKE) --no-print-directory VTX_PART_VIEW_SOURCE=placed vtx_part-gate vtx_part-check vtx_top-check faults-demo early ; flow=$$? ; \
	wait $$function ; status=$$? ; \
	cat build/ci_function.log ; \
	test $$flow = 0 && test $$status = 0
	$(SIGNOFF) run signoff/vtx_part.toml -j 8 --only lock,design,bench --out build/signoff/vtx_part.ci

ci:
	bash .ci/run
