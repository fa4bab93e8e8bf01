# =====================================================================
# Makefile: build, test and sign-off of Penkridge-VTX
# =====================================================================

SHELL    := /bin/bash
SIGNOFF  ?= signoff
JOBS     ?= 8

include flow/vtx_part/rules.mk
include flow/vtx_top/rules.mk

.PHONY: test cases bench mutants early ci signoff

# ---------------------------------------------------------------------
# Reference model and bench cases
# ---------------------------------------------------------------------
cases:
	python3 model/gen_cases.py

# ---------------------------------------------------------------------
# Function checks of both levels
# ---------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/vtx_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/vtx_top.bench
	$(SIGNOFF) run signoff/vtx_part.toml -j $(JOBS) --only lock,design,bench --out build/signoff/vtx_part.bench

mutants:
	$(SIGNOFF) run signoff/vtx_top.toml -j $(JOBS) --only mutants --out build/signoff/vtx_top.mutants

# ---------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------
test: ci

ci:
	bash .ci/run
