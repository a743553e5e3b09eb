# the project's own target checks, on the latest netlist of each level

BUILD ?= build
CHECK_THREADS ?= 4
CHECK_ENGINE_DIR ?= $(BUILD)/ldm_engine
CHECK_TOP_DIR ?= $(BUILD)/skerry_ldm

# the latest stage that has written a netlist, unless one is named (CHECK_STAGE=synth)
CHECK_STAGES ?= final route cts place synth
ifdef CHECK_STAGE
CHECK_ENGINE_NETLIST ?= $(CHECK_ENGINE_DIR)/$(CHECK_STAGE).v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_DIR)/$(CHECK_STAGE).v
else
CHECK_ENGINE_NETLIST ?= $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(CHECK_ENGINE_DIR)/$(stage).v)))
CHECK_TOP_NETLIST ?= $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(CHECK_TOP_DIR)/$(stage).v)))
endif

# scan chains exist only after the placement's stitching
CHECK_SCAN_STAGES ?= final route cts place
CHECK_ENGINE_SCAN ?= $(firstword $(wildcard $(foreach stage,$(CHECK_SCAN_STAGES),$(CHECK_ENGINE_DIR)/$(stage).v)))
CHECK_TOP_SCAN ?= $(firstword $(wildcard $(foreach stage,$(CHECK_SCAN_STAGES),$(CHECK_TOP_DIR)/$(stage).v)))

.PHONY: checks check-collar check-vt check-scan check-scan-engine check-scan-top check-xprop flat-timing \
	boundary-paths clock-derate-share clock-report-engine clock-report-top cell-report-engine cell-report-top bist-sim \
	scan-lists check-bist-map partition-budgets survivor-tests

checks: check-collar check-vt check-scan check-xprop

check-collar:
	scripts/check_collar $(or $(CHECK_ENGINE_NETLIST),$(CHECK_ENGINE_DIR)/synth.v)
	scripts/check_collar $(or $(CHECK_TOP_NETLIST),$(CHECK_TOP_DIR)/synth.v)

check-vt:
	scripts/check_vt_share $(or $(CHECK_ENGINE_NETLIST),$(CHECK_ENGINE_DIR)/synth.v)
	scripts/check_vt_share $(or $(CHECK_TOP_NETLIST),$(CHECK_TOP_DIR)/synth.v) \
	  --block ldm_engine=$(or $(CHECK_ENGINE_NETLIST),$(CHECK_ENGINE_DIR)/synth.v)

check-scan: check-scan-engine check-scan-top

check-scan-engine:
	scripts/check_scan $(or $(CHECK_ENGINE_SCAN),$(CHECK_ENGINE_DIR)/place.v) --chains 16 --simulate \
	  --out $(BUILD)/checks/scan/ldm_engine --threads $(CHECK_THREADS)

check-scan-top:
	scripts/check_scan $(or $(CHECK_TOP_SCAN),$(CHECK_TOP_DIR)/place.v) --chains 8 --simulate \
	  --block ldm_engine=$(or $(CHECK_ENGINE_SCAN),$(CHECK_ENGINE_DIR)/place.v) \
	  --out $(BUILD)/checks/scan/skerry_ldm --threads $(CHECK_THREADS)

# every chain of the design with its flops in order, from the routed netlists of both levels; the table of chains
# is committed
SCAN_LISTS_OUT ?= $(BUILD)/handoff/scan_chains
SCAN_SUMMARY ?= runs/scan_chains.rst

scan-lists:
	scripts/scan_lists --top $(CHECK_TOP_DIR)/final.v --engine $(CHECK_ENGINE_DIR)/final.v \
	  --engine-lef $(CHECK_ENGINE_DIR)/ldm_engine.lef --out $(SCAN_LISTS_OUT) --summary $(SCAN_SUMMARY) \
	  --commit "$$(git rev-parse --short=12 HEAD)$$(git diff-index --quiet HEAD -- || echo -dirty)" \
	  --run "engine $(ENGINE_RUN), top $(TOP_RUN)"

# the specification's BIST map against the routed netlists of both levels
BIST_SPEC ?= doc/specification.rst

check-bist-map:
	mkdir -p $(BUILD)/checks
	scripts/check_bist_map --spec $(BIST_SPEC) --top $(CHECK_TOP_DIR)/final.v --engine $(CHECK_ENGINE_DIR)/final.v \
	  --list $(BUILD)/checks/bist_map.txt

# unit tests of the mutants that the whole bench leaves alive, each on the clean RTL and on its mutant
survivor-tests:
	BUILD_DIR=$(BUILD)/survivors tb/unit/survivors/run.sh

check-xprop:
	XCHECK_OUT=$(BUILD)/checks/xcheck tools/xcheck.sh

# March test of all 49 macros on the routed netlists, clean and with one faulty macro in each controller
BIST_OUT ?= $(BUILD)/checks/bist_sim

bist-sim:
	scripts/bist_sim --top $(CHECK_TOP_DIR)/final.v --engine $(CHECK_ENGINE_DIR)/final.v --out $(BIST_OUT) \
	  --threads $(CHECK_THREADS) $(if $(GATE_SIM),--simulator $(GATE_SIM))

# clock tree figures at the slow corner, from the routed database where there is one
CLOCK_STAGE_ENGINE ?= $(if $(wildcard $(CHECK_ENGINE_DIR)/final.odb),final,cts)
CLOCK_STAGE_TOP ?= $(if $(wildcard $(CHECK_TOP_DIR)/final.odb),final,cts)
CLOCK_REPORT_ENGINE ?= $(CHECK_ENGINE_DIR)/clock_report.txt
CLOCK_REPORT_TOP ?= $(CHECK_TOP_DIR)/clock_report.txt

clock-report-engine:
	DESIGN=ldm_engine BUILD_DIR=$(CHECK_ENGINE_DIR) CORNER=slow CLOCK_STAGE=$(CLOCK_STAGE_ENGINE) \
	  CLOCK_REPORT=$(CLOCK_REPORT_ENGINE) $(PNR) flow/clock_report.tcl > $(CLOCK_REPORT_ENGINE:.txt=.log) 2>&1 \
	  || { tail -n 5 $(CLOCK_REPORT_ENGINE:.txt=.log); exit 1; }
	cat $(CLOCK_REPORT_ENGINE)

clock-report-top:
	DESIGN=skerry_ldm BUILD_DIR=$(CHECK_TOP_DIR) ENGINE_VIEWS=$(CHECK_ENGINE_DIR) CORNER=slow \
	  CLOCK_STAGE=$(CLOCK_STAGE_TOP) CLOCK_REPORT=$(CLOCK_REPORT_TOP) $(PNR) flow/clock_report.tcl \
	  > $(CLOCK_REPORT_TOP:.txt=.log) 2>&1 || { tail -n 5 $(CLOCK_REPORT_TOP:.txt=.log); exit 1; }
	cat $(CLOCK_REPORT_TOP)

# timing of the top with the engines as netlists, setup at the slow corner and hold at both, one session each;
# a level before routing (FLAT_STAGE, FLAT_TOP_STAGE or FLAT_ENGINE_STAGE = place or cts) is timed on placement
# estimates of its own database
FLAT_STAGE ?= final
FLAT_TOP_STAGE ?= $(FLAT_STAGE)
FLAT_ENGINE_STAGE ?= $(FLAT_STAGE)
FLAT_OUT ?= $(BUILD)/flat_timing
FLAT_CONFIG ?= signoff/skerry_ldm.toml
FLAT_MODES ?= func shift mbist
FLAT_CORNERS ?= slow fast
FLAT_ESTIMATED := $(if $(filter-out final,$(FLAT_ENGINE_STAGE)),ldm_engine) $(if $(filter-out final,$(FLAT_TOP_STAGE)),skerry_ldm)
FLAT_RUN = BUILD=$(BUILD) FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) FLAT_ENGINE_STAGE=$(FLAT_ENGINE_STAGE) FLAT_OUT=$(FLAT_OUT) \
	FLAT_CONFIG=$(FLAT_CONFIG) $(PNR) flow/flat_timing.tcl

flat-timing:
	mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/*.txt $(FLAT_OUT)/*.log
	for level in $(FLAT_ESTIMATED); do \
	  FLAT_ESTIMATE=$$level $(FLAT_RUN) > $(FLAT_OUT)/estimate_$$level.log 2>&1 \
	    || { tail -n 5 $(FLAT_OUT)/estimate_$$level.log; exit 1; }; \
	done
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    FLAT_MODE=$$mode CORNER=$$corner $(FLAT_RUN) > $(FLAT_OUT)/$${mode}_$$corner.log 2>&1 \
	      || { status=1; tail -n 5 $(FLAT_OUT)/$${mode}_$$corner.log; }; \
	  done; \
	done; \
	cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).txt)) 2>/dev/null; \
	exit $$status

# the paths across the engines' pins, flat and with the engine's timing views as the top's sign-off reads them, func
# mode, setup at SS and hold at FF; each session times the worst pins of the other too, so the views run twice
BOUNDARY_OUT ?= $(BUILD)/boundary_paths
BOUNDARY_RUN = BUILD=$(BUILD) BOUNDARY_OUT=$(BOUNDARY_OUT) $(PNR) flow/boundary_paths.tcl
boundary-paths:
	mkdir -p $(BOUNDARY_OUT)
	rm -f $(BOUNDARY_OUT)/*
	for corner in slow fast; do \
	  for engine in view netlist view; do \
	    TIMING_ENGINE=$$engine CORNER=$$corner $(BOUNDARY_RUN) > $(BOUNDARY_OUT)/$${engine}_$$corner.log 2>&1 \
	      || { tail -n 5 $(BOUNDARY_OUT)/$${engine}_$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(BOUNDARY_OUT)/*_summary.txt
	scripts/boundary_table $(BOUNDARY_OUT) > $(BOUNDARY_OUT)/table.rst

# how much of the worst setup slack at SS goes to the 5% derate on the clock paths that launch and capture don't
# share: each path timed again with the clock paths underated, in the top's run (views) and flat
CLOCK_SHARE_OUT ?= $(BUILD)/clock_derate_share
clock-derate-share:
	mkdir -p $(CLOCK_SHARE_OUT)
	rm -f $(CLOCK_SHARE_OUT)/*
	for engine in view netlist; do \
	  BUILD=$(BUILD) CLOCK_SHARE_OUT=$(CLOCK_SHARE_OUT) TIMING_ENGINE=$$engine CORNER=slow $(PNR) flow/clock_derate_share.tcl \
	    > $(CLOCK_SHARE_OUT)/$$engine.log 2>&1 || { tail -n 5 $(CLOCK_SHARE_OUT)/$$engine.log; exit 1; }; \
	done
	for engine in view netlist; do echo "$$engine:"; cat $(CLOCK_SHARE_OUT)/$${engine}_slow.txt; done

# the engine's interfaces at SS: what the routed top takes outside each engine pin, against the engine's port
# constraints; the engine's own netlist gives the register that its port delays count from
BUDGET_OUT ?= $(BUILD)/partition_budgets
BUDGET_RUN = BUILD=$(BUILD) BUDGET_OUT=$(BUDGET_OUT) CORNER=slow
partition-budgets:
	mkdir -p $(BUDGET_OUT)
	rm -f $(BUDGET_OUT)/*
	$(BUDGET_RUN) $(PNR) flow/engine_reference.tcl > $(BUDGET_OUT)/engine_reference.log 2>&1 \
	  || { tail -n 5 $(BUDGET_OUT)/engine_reference.log; exit 1; }
	$(BUDGET_RUN) TIMING_ENGINE=view $(PNR) flow/partition_budgets.tcl > $(BUDGET_OUT)/top.log 2>&1 \
	  || { tail -n 5 $(BUDGET_OUT)/top.log; exit 1; }
	scripts/partition_budgets $(BUDGET_OUT) > $(BUDGET_OUT)/table.rst
	cat $(BUDGET_OUT)/table.rst

# cells added after synthesis, by kind, at each stage that wrote a netlist or DEF
CELL_STAGES_ENGINE ?= synth floorplan place cts final
CELL_STAGES_TOP ?= synth floorplan place cts routed eco_round1 final
cell-report-engine:
	scripts/cell_report $(CHECK_ENGINE_DIR) $(CELL_STAGES_ENGINE) > $(CHECK_ENGINE_DIR)/added_cells.txt
	cat $(CHECK_ENGINE_DIR)/added_cells.txt

cell-report-top:
	scripts/cell_report $(CHECK_TOP_DIR) $(CELL_STAGES_TOP) > $(CHECK_TOP_DIR)/added_cells.txt
	cat $(CHECK_TOP_DIR)/added_cells.txt
