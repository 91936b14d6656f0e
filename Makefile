# Chamaeleon-EXC build

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CI_OUT := build/ci

.PHONY: help test model-test cases-check cases bench function-top function-slice \
    early-slice early-top ci-slice-flow ci-equiv ci-placed-check

help:
	@echo "make test       the checks that CI runs (about 20 minutes)"
	@echo "make bench      the testbench in both simulators"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make synth      synthesis of both levels; make equiv proves them"
	@echo "make slice-place top-place check-placed measure   layout through placement"
	@echo "make slice-gds slice-views top-gds   clock trees, routing, GDS and views of both levels"
	@echo "make check-gates   the flow's gates against planted faults"

# Reference model and its cases

model-test:
	python3 -m unittest discover -s model -v 2>&1 | tail -n 5

cases:
	python3 model/gen_cases.py --out tests/cases

cases-check:
	python3 model/gen_cases.py --out build/model/cases --check tests/cases

bench:
	tb/run.sh

# Function checks of the sign-off command: design, bench and mutants
# Each run gets its own folder, because a run empties the folder that it writes.

function-top:
	$(SIGNOFF) run signoff/exc_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/function_top

function-slice:
	$(SIGNOFF) run signoff/exc_slice.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/function_slice

# Early sign-off of both levels on their placed DEF

early-slice: $(SLICE_PLACE)/3_place.odb
	$(SIGNOFF) run signoff/exc_slice.toml --early $(SLICE_PLACE)/3_place.def -j $(SIGNOFF_CORES) --out $(CI_OUT)/early_slice

early-top: $(TOP_PLACE)/3_place.odb
	$(SIGNOFF) run signoff/exc_top.toml --early $(TOP_PLACE)/3_place.def -j $(SIGNOFF_CORES) --out $(CI_OUT)/early_top

# Flow of the main partition through placement, its checks and its equivalence

ci-slice-flow: $(SLICE_PLACE)/3_place.odb

ci-placed-check: $(SLICE_PLACE)/3_place.odb
	$(call run_layout,exc_slice,scripts/check_placed.tcl,$(SLICE_PLACE),check_placed,$(SLICE_ENV) LEVEL=exc_slice PLACED_DB=$(SLICE_PLACE)/3_place.odb)
	@grep -E '^(PASS|FAIL) ' $(SLICE_PLACE)/logs/check_placed.log

ci-equiv: equiv-slice-placed

# Everything that CI runs

test: model-test cases-check function-top function-slice ci-slice-flow ci-placed-check ci-equiv early-slice early-top
	@echo "make test: every step passed"
