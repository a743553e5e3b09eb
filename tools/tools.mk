# synthesis, place and route, simulation and equivalence, pinned to THREADS threads
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

SYNTH = $(SYNTH_TOOL) tools/synth.tcl
PNR = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# router-specific steps that the layout scripts call by hook
export PLACE_HOOK := tools/place_hook.tcl
export TIMING_HOOK := tools/corner_reference.tcl

# equivalence of a level's netlist with its RTL; EQUIV_STAGE is synth, place or final
EQUIV_STAGE ?= synth
EQUIV = BUILD=$(BUILD) THREADS=$(THREADS) tools/equiv.sh

# scan flops come in with the floorplan: shift is held off and the chains' outputs, which the RTL ties low, are left out
EQUIV_SCAN = $(if $(filter synth,$(EQUIV_STAGE)),,--hold scan_en=0 --drop scan_out)
# from the clock tree on, the tree builder copies clock gates, and the copies are joined to their originals
EQUIV_CLONES = $(if $(filter synth place,$(EQUIV_STAGE)),,--cloned-gates)

.PHONY: equiv-engine equiv-top

equiv-engine:
	$(EQUIV) --clock clk $(EQUIV_SCAN) $(EQUIV_CLONES) ldm_engine $(EQUIV_STAGE) $(ENGINE_RTL)

equiv-top:
	$(EQUIV) --clock clk --clock lite_clk --blackbox ldm_engine --lib $(ENGINE_DIR)/ldm_engine_slow.lib \
		$(EQUIV_SCAN) $(EQUIV_CLONES) skerry_ldm $(EQUIV_STAGE) $(TOP_RTL)

# four-state runs of the gate-level March test
GATE_SIM ?= tools/gate_sim.sh
