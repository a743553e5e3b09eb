# Skerry-LDM build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all help bench cases model ci signoff clean

all: help

help:
	@echo "targets: bench cases model synth-engine synth-top place-engine place-top early-engine early-top"
	@echo "         route-engine route-top gds-engine gds-top checks bist-sim ci signoff"

-include tools/tools.mk
-include flow/flow.mk
-include flow/handoff.mk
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

# every level from a clean build to GDS, then the whole sign-off of the engine and then of the top, one at a time
# because each takes most of the machine's memory, and the top's reads the engine's; the project's own target
# scripts run beside them, into $(SIGNOFF_OUT)/targets.log. Every step runs, and the target fails if any did.
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_THREADS ?= $(THREADS)
# the engine's whole run keeps to six jobs, as in its earlier whole runs, because its checks at about 100,000 cells
# come near the machine's memory; the top's checks read the engine as a macro and take all eight
ENGINE_SIGNOFF_THREADS ?= 6
# flags for both whole runs, such as SIGNOFF_FLAGS=--release for the release bars; a release run compares its figures
# with runs/signoff.csv, so it writes no record
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD = $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)
TARGET_SCRIPTS := check-flow-routed check-floorplan-engine check-floorplan-top checks flat-timing clock-report-engine \
	clock-report-top bist-sim scan-lists check-bist-map
signoff:
	$(MAKE) THREADS=$(THREADS) gds-engine views-engine final-checks-engine gds-top final-checks-top
	@mkdir -p $(SIGNOFF_OUT); \
	rm -f $(SIGNOFF_OUT)/targets.failed; \
	( failed=""; \
	  for target in $(TARGET_SCRIPTS); do \
	    $(MAKE) THREADS=$(THREADS) $$target || failed="$$failed $$target"; \
	  done; \
	  echo "$$failed" > $(SIGNOFF_OUT)/targets.failed ) > $(SIGNOFF_OUT)/targets.log 2>&1 & \
	failed=""; \
	signoff run -j $(ENGINE_SIGNOFF_THREADS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) signoff/ldm_engine.toml \
	  --out $(SIGNOFF_OUT)/ldm_engine \
	  || failed="$$failed ldm_engine"; \
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) signoff/skerry_ldm.toml \
	  --out $(SIGNOFF_OUT)/skerry_ldm \
	  || failed="$$failed skerry_ldm"; \
	wait; \
	[ -f $(SIGNOFF_OUT)/targets.failed ] || failed="$$failed target-scripts"; \
	failed=$$(echo $$failed $$(cat $(SIGNOFF_OUT)/targets.failed 2>/dev/null)); \
	echo "failed: $${failed:-none}"; \
	[ -z "$$failed" ]

clean:
	rm -rf $(BUILD)/*
