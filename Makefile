# Skerry-LDM build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all help lint bench cases model early check ci signoff clean

all: help

help:
	@echo "targets: lint bench cases model synth-engine synth-top place-engine place-top early check ci signoff"

-include tools/tools.mk
-include flow/flow.mk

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

clean:
	rm -rf $(BUILD)/*
