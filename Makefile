# Skerry-LDM build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all help bench cases model ci signoff clean

all: help

help:
	@echo "targets: bench cases model synth-engine synth-top place-engine place-top early-engine early-top"
	@echo "         route-engine route-top gds-engine gds-top checks ci signoff"

-include tools/tools.mk
-include flow/flow.mk
-include scripts/checks.mk

# reference model cases, rewritten identically from their seeds
cases:
	python3 model/make_cases.py

# ordering models, outside CI
model:
	bash murphi/run.sh

# top-level bench on the RTL, all runs
bench:
	bash tb/run_bench.sh all

# the checks that CI runs, in order
ci:
	bash scripts/ci_checks

# every level from a clean build to GDS, then the whole sign-off of each level and the project's own target
# scripts; every step runs, and the target fails if any did
SIGNOFF_OUT ?= $(BUILD)/signoff
signoff:
	$(MAKE) THREADS=$(THREADS) gds-engine views-engine final-checks-engine gds-top final-checks-top
	@failed=""; \
	for level in ldm_engine skerry_ldm; do \
	  signoff run -j $(THREADS) --record signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || failed="$$failed $$level"; \
	done; \
	for target in check-flow-routed check-floorplan-engine check-floorplan-top checks flat-timing clock-report-engine \
	    clock-report-top; do \
	  $(MAKE) THREADS=$(THREADS) $$target || failed="$$failed $$target"; \
	done; \
	echo "failed:$${failed:- none}"; \
	[ -z "$$failed" ]

clean:
	rm -rf $(BUILD)/*
