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

.PHONY: checks check-collar check-vt check-scan check-scan-engine check-scan-top check-xprop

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

check-xprop:
	tools/xcheck.sh
