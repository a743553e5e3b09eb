# Skerry-LDM build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all help bench cases model ci clean

all: help

help:
	@echo "targets: bench cases model synth-engine synth-top place-engine place-top early-engine early-top"
	@echo "         checks check-collar check-vt check-scan check-xprop ci"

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

clean:
	rm -rf $(BUILD)/*
