# synthesis, place and route, simulation and equivalence, pinned to THREADS threads
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

SYNTH = $(SYNTH_TOOL) tools/synth.tcl
PNR = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# router-specific steps that the layout scripts call by hook
export PLACE_HOOK := tools/place_hook.tcl
