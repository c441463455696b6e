# Killdeer-BFW build: model checks, bench through signoff, and the physical flow of bfw

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 6

.PHONY: all ci ci-function ci-flow check-model cases bench mutants coverage signoff-function signoff signoff-release

all: place

# Reference model and generated cases
check-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

cases:
	$(PYTHON) model/gen_cases.py

# Bench on RTL, then mutants, through signoff
bench:
	$(SIGNOFF) run signoff/bfw.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bfw-bench

mutants:
	$(SIGNOFF) run signoff/bfw.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/bfw-mutants

coverage:
	$(SIGNOFF) run signoff/bfw.toml -j $(SIGNOFF_CORES) --only coverage --out build/signoff/bfw-coverage

# Physical flow of bfw (synth, floorplan, place, cts, ...)
include flow/flow.mk

# Own checks next to signoff, outside CI
include scripts/checks.mk

# Views of the routed block, the two-instance top, and the checks across the two levels
include scripts/views.mk
include flow/pair/pair.mk
include scripts/pair_checks.mk

# Hand-off views, constraints and their checks
include scripts/handoff.mk

# Functional ECO 1 (ID version 2) on the routed block, and its pair
include eco/eco1/eco1.mk

# Both levels of release 1.1 from a clean checkout to GDS, then signoff and the own checks; then ECO 1 on
# release 1.1's routed block, its pair, their signoff and the own checks (signoff-eco1). It takes hours
# and runs outside CI. Every step runs, and the target fails at the end if any of them failed.
FINAL_RESULTS = build/flow/bfw/results/asap7/bfw/base
SIGNOFF_CHECKS = check-model check-floorplan check-reset-x check-reset-x-misses check-vt check-vt-misses \
                 check-clock check-clock-misses check-scan check-scan-misses handoff-check handoff-check-misses \
                 pair-checks pair-checks-misses
SIGNOFF_CHECK_FILES = SCAN_ODB=$(FINAL_RESULTS)/6_final.odb VT_ODB=$(FINAL_RESULTS)/6_final.odb \
                      CLOCK_ODB=$(FINAL_RESULTS)/6_final.odb CLOCK_SPEF=$(FINAL_RESULTS)/6_final.spef

signoff:
	status=0; \
	$(MAKE) signoff-release || status=1; \
	$(MAKE) signoff-eco1 || status=1; \
	exit $$status

signoff-release:
	$(MAKE) final
	$(MAKE) handoff
	$(MAKE) pair-final
	status=0; \
	$(SIGNOFF) run signoff/bfw.toml -j $(SIGNOFF_CORES) || status=1; \
	$(SIGNOFF) run signoff/bfw_pair.toml -j $(SIGNOFF_CORES) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check $(SIGNOFF_CHECK_FILES) || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# What CI runs on every landing: the function checks and the flow through placement, side by side
ci-function:
	$(MAKE) check-model
	$(MAKE) bench
	$(MAKE) eco1-bench
	$(MAKE) mutants
	$(MAKE) coverage

# The pair's views come from the block's placed database, so its check follows the block's flow.
ci-flow:
	$(MAKE) flow-ci
	$(MAKE) pair-flow-ci

ci:
	$(MAKE) -j2 ci-function ci-flow
