# OpenROAD extracts the top's routed stages, as the sign-off does: the router's own extractor read the top's clock tree
# 1.6% faster than the sign-off's on run12 (Tools, "Extraction of the top")
EXTRACT = openroad -threads $(THREADS) -no_splash -exit

ENGINE_DIR := $(BUILD)/ldm_engine
TOP_DIR := $(BUILD)/skerry_ldm

# the package, where there is one, is read first
COMMON_RTL := $(wildcard rtl/common/ldm_pkg.sv) $(filter-out rtl/common/ldm_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
ENGINE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/engine/*.sv))
TOP_RTL := $(ENGINE_RTL) $(sort $(wildcard rtl/top/*.sv))
ENGINE_SDC := $(wildcard constraints/ldm_engine_*.sdc) constraints/derates.sdc
TOP_SDC := $(wildcard constraints/skerry_ldm_*.sdc) constraints/derates.sdc

.PHONY: synth-engine synth-top floorplan-engine floorplan-top place-engine place-top views-engine early-engine early-top \
	check-floorplan-engine check-floorplan-top cts-engine cts-top route-engine route-top gds-engine gds-top \
	final-checks-engine final-checks-top bumps check-flow-routed pictures eco-engine \
	channel-report picture-units

synth-engine: $(ENGINE_DIR)/synth.v
synth-top: $(TOP_DIR)/synth.v
floorplan-engine: $(ENGINE_DIR)/floorplan.odb
floorplan-top: $(TOP_DIR)/floorplan.odb
place-engine: $(ENGINE_DIR)/place.def
place-top: $(TOP_DIR)/place.def
views-engine: $(ENGINE_DIR)/ldm_engine.lef
cts-engine: $(ENGINE_DIR)/cts.odb
cts-top: $(TOP_DIR)/cts.odb
route-engine: $(ENGINE_DIR)/final.def
route-top: $(TOP_DIR)/final.def
gds-engine: $(ENGINE_DIR)/final.gds
gds-top: $(TOP_DIR)/final.gds
final-checks-engine: $(ENGINE_DIR)/final_checks.log
final-checks-top: $(TOP_DIR)/final_checks.log
eco-engine: $(ENGINE_DIR)/eco.def

# synthesis
$(ENGINE_DIR)/synth.v: $(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl
	mkdir -p $(ENGINE_DIR)
	$(SYNTH) ldm_engine $(ENGINE_DIR) constraints/ldm_engine_flow.sdc $(ENGINE_RTL) > $(ENGINE_DIR)/synth.log 2>&1

# the top is synthesized against the placed engine's slow view, so the engine goes first
$(TOP_DIR)/synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(ENGINE_DIR)/ldm_engine.lef
	mkdir -p $(TOP_DIR)
	ENGINE_VIEWS=$(ENGINE_DIR) $(SYNTH) skerry_ldm $(TOP_DIR) constraints/skerry_ldm_flow.sdc $(TOP_RTL) > $(TOP_DIR)/synth.log 2>&1

# floorplan with scan flops, power grid, placement with the chains stitched
$(ENGINE_DIR)/floorplan.odb: $(ENGINE_DIR)/synth.v flow/floorplan_engine.tcl flow/scan_swap.tcl \
		flow/settings/ldm_engine.tcl flow/settings/outline.tcl flow/libraries.tcl
	DESIGN=ldm_engine BUILD_DIR=$(ENGINE_DIR) $(PNR) flow/floorplan_engine.tcl > $(ENGINE_DIR)/floorplan.log 2>&1

$(ENGINE_DIR)/pdn.odb: $(ENGINE_DIR)/floorplan.odb flow/pdn_engine.tcl flow/settings/ldm_engine.tcl
	DESIGN=ldm_engine BUILD_DIR=$(ENGINE_DIR) $(PNR) flow/pdn_engine.tcl > $(ENGINE_DIR)/pdn.log 2>&1

$(ENGINE_DIR)/place.def: $(ENGINE_DIR)/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/settings/ldm_engine.tcl $(PLACE_HOOK)
	DESIGN=ldm_engine BUILD_DIR=$(ENGINE_DIR) $(PNR) flow/place.tcl > $(ENGINE_DIR)/place.log 2>&1

# clock tree, global route, detailed route, fill; each stage starts from the database of the one before
ROUTE_SCRIPTS := flow/route.tcl flow/macro_hold.tcl

$(ENGINE_DIR)/cts.odb: $(ENGINE_DIR)/place.def flow/cts.tcl flow/macro_hold.tcl flow/settings/ldm_engine.tcl $(PLACE_HOOK)
	DESIGN=ldm_engine BUILD_DIR=$(ENGINE_DIR) $(PNR) flow/cts.tcl > $(ENGINE_DIR)/cts.log 2>&1

$(ENGINE_DIR)/grt.odb: $(ENGINE_DIR)/cts.odb $(ROUTE_SCRIPTS) flow/settings/ldm_engine.tcl
	DESIGN=ldm_engine BUILD_DIR=$(ENGINE_DIR) ROUTE_STAGE=global $(PNR) flow/route.tcl > $(ENGINE_DIR)/grt.log 2>&1

$(ENGINE_DIR)/route.odb: $(ENGINE_DIR)/grt.odb
	DESIGN=ldm_engine BUILD_DIR=$(ENGINE_DIR) ROUTE_STAGE=detailed $(PNR) flow/route.tcl > $(ENGINE_DIR)/route.log 2>&1

$(ENGINE_DIR)/final.def: $(ENGINE_DIR)/route.odb
	DESIGN=ldm_engine BUILD_DIR=$(ENGINE_DIR) ROUTE_STAGE=final $(PNR) flow/route.tcl > $(ENGINE_DIR)/final.log 2>&1

# constraints, endpoints and wires of the routed layout, for scripts/check_flow --routed
$(ENGINE_DIR)/final_checks.log: $(ENGINE_DIR)/final.def flow/final_checks.tcl $(ENGINE_SDC)
	DESIGN=ldm_engine BUILD_DIR=$(ENGINE_DIR) $(PNR) flow/final_checks.tcl > $@.tmp 2>&1
	mv $@.tmp $@

# the top's views of the engine, from the routed engine, one corner a session
$(ENGINE_DIR)/ldm_engine.lef: $(ENGINE_DIR)/final.def flow/views.tcl $(ENGINE_SDC)
	DESIGN=ldm_engine BUILD_DIR=$(ENGINE_DIR) CORNER=slow $(PNR) flow/views.tcl > $(ENGINE_DIR)/views_slow.log 2>&1
	DESIGN=ldm_engine BUILD_DIR=$(ENGINE_DIR) CORNER=fast $(PNR) flow/views.tcl > $(ENGINE_DIR)/views_fast.log 2>&1
	DESIGN=ldm_engine BUILD_DIR=$(ENGINE_DIR) CORNER=typical $(PNR) flow/views.tcl > $(ENGINE_DIR)/views_typical.log 2>&1

# GDS: the kit's cells from its GDS, the SRAMs as empty black boxes, the engine as its own GDS at the top
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM)/lef/$(sram).lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEF_VIEWS := fake.*
MERGE_GDS = klayout -b -r flow/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lef_views='$(GDS_LEF_VIEWS)'

$(ENGINE_DIR)/final.gds: $(ENGINE_DIR)/final.def flow/gds.py
	$(MERGE_GDS) -rd lefs='$(KIT_LEFS)' -rd cells='$(KIT_GDS)' -rd def_file=$< -rd top=ldm_engine -rd out=$@ \
		> $(ENGINE_DIR)/gds.log 2>&1

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(ENGINE_DIR)/ldm_engine.lef flow/floorplan_top.tcl flow/scan_swap.tcl \
		flow/settings/skerry_ldm.tcl flow/settings/outline.tcl flow/libraries.tcl
	DESIGN=skerry_ldm BUILD_DIR=$(TOP_DIR) ENGINE_VIEWS=$(ENGINE_DIR) $(PNR) flow/floorplan_top.tcl > $(TOP_DIR)/floorplan.log 2>&1

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb flow/pdn_top.tcl flow/settings/skerry_ldm.tcl
	DESIGN=skerry_ldm BUILD_DIR=$(TOP_DIR) ENGINE_VIEWS=$(ENGINE_DIR) $(PNR) flow/pdn_top.tcl > $(TOP_DIR)/pdn.log 2>&1

$(TOP_DIR)/place.def: $(TOP_DIR)/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/settings/skerry_ldm.tcl $(PLACE_HOOK)
	DESIGN=skerry_ldm BUILD_DIR=$(TOP_DIR) ENGINE_VIEWS=$(ENGINE_DIR) $(PNR) flow/place.tcl > $(TOP_DIR)/place.log 2>&1

# the top's clock tree, routes and GDS, with the engine as its routed views and GDS
$(TOP_DIR)/cts.odb: $(TOP_DIR)/place.def flow/cts.tcl flow/macro_hold.tcl flow/settings/skerry_ldm.tcl $(PLACE_HOOK)
	DESIGN=skerry_ldm BUILD_DIR=$(TOP_DIR) ENGINE_VIEWS=$(ENGINE_DIR) $(PNR) flow/cts.tcl > $(TOP_DIR)/cts.log 2>&1

$(TOP_DIR)/grt.odb: $(TOP_DIR)/cts.odb $(ROUTE_SCRIPTS) flow/settings/skerry_ldm.tcl
	DESIGN=skerry_ldm BUILD_DIR=$(TOP_DIR) ENGINE_VIEWS=$(ENGINE_DIR) ROUTE_STAGE=global $(PNR) flow/route.tcl > $(TOP_DIR)/grt.log 2>&1

$(TOP_DIR)/route.odb: $(TOP_DIR)/grt.odb
	DESIGN=skerry_ldm BUILD_DIR=$(TOP_DIR) ENGINE_VIEWS=$(ENGINE_DIR) ROUTE_STAGE=detailed $(PNR) flow/route.tcl > $(TOP_DIR)/route.log 2>&1

# the top's routed layout is named routed, and three rounds of the engineering change on its extracted wires write
# eco_round1, eco_round2 and then final; each later round mends what the one before left, and the last one the few
# ends that remain
# each of them is extracted by OpenROAD, whose extractor the sign-off uses (flow/extract.tcl), and the last one is timed
# on those wires (flow/timing_report.tcl)
$(TOP_DIR)/routed.def: $(TOP_DIR)/route.odb flow/extract.tcl
	DESIGN=skerry_ldm BUILD_DIR=$(TOP_DIR) ENGINE_VIEWS=$(ENGINE_DIR) ROUTE_STAGE=final ROUTE_OUT=routed $(PNR) flow/route.tcl \
		> $(TOP_DIR)/routed.log 2>&1
	DESIGN=skerry_ldm BUILD_DIR=$(TOP_DIR) ENGINE_VIEWS=$(ENGINE_DIR) EXTRACT_STAGE=routed $(EXTRACT) flow/extract.tcl \
		> $(TOP_DIR)/routed_extract.log 2>&1

$(TOP_DIR)/final.def: $(TOP_DIR)/routed.def flow/eco.tcl flow/macro_hold.tcl flow/settings/skerry_ldm.tcl flow/extract.tcl $(PLACE_HOOK) \
		flow/timing_report.tcl
	DESIGN=skerry_ldm BUILD_DIR=$(TOP_DIR) ENGINE_VIEWS=$(ENGINE_DIR) ECO_IN=routed ECO_OUT=eco_round1 $(PNR) flow/eco.tcl \
		> $(TOP_DIR)/eco_round1.log 2>&1
	DESIGN=skerry_ldm BUILD_DIR=$(TOP_DIR) ENGINE_VIEWS=$(ENGINE_DIR) EXTRACT_STAGE=eco_round1 $(EXTRACT) flow/extract.tcl \
		> $(TOP_DIR)/eco_round1_extract.log 2>&1
	DESIGN=skerry_ldm BUILD_DIR=$(TOP_DIR) ENGINE_VIEWS=$(ENGINE_DIR) ECO_IN=eco_round1 ECO_OUT=eco_round2 $(PNR) flow/eco.tcl \
		> $(TOP_DIR)/eco_round2.log 2>&1
	DESIGN=skerry_ldm BUILD_DIR=$(TOP_DIR) ENGINE_VIEWS=$(ENGINE_DIR) EXTRACT_STAGE=eco_round2 $(EXTRACT) flow/extract.tcl \
		> $(TOP_DIR)/eco_round2_extract.log 2>&1
	DESIGN=skerry_ldm BUILD_DIR=$(TOP_DIR) ENGINE_VIEWS=$(ENGINE_DIR) ECO_IN=eco_round2 ECO_OUT=final $(PNR) flow/eco.tcl \
		> $(TOP_DIR)/final.log 2>&1
	DESIGN=skerry_ldm BUILD_DIR=$(TOP_DIR) ENGINE_VIEWS=$(ENGINE_DIR) EXTRACT_STAGE=final $(EXTRACT) flow/extract.tcl \
		> $(TOP_DIR)/final_extract.log 2>&1
	DESIGN=skerry_ldm BUILD_DIR=$(TOP_DIR) ENGINE_VIEWS=$(ENGINE_DIR) REPORT_STAGE=final $(PNR) flow/timing_report.tcl \
		> $(TOP_DIR)/final_timing.log 2>&1

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(ENGINE_DIR)/final.gds flow/gds.py
	$(MERGE_GDS) -rd lefs='$(KIT_LEFS) $(ENGINE_DIR)/ldm_engine.lef' -rd cells='$(KIT_GDS) $(ENGINE_DIR)/final.gds' \
		-rd def_file=$< -rd top=skerry_ldm -rd out=$@ > $(TOP_DIR)/gds.log 2>&1

$(TOP_DIR)/final_checks.log: $(TOP_DIR)/final.def flow/final_checks.tcl $(TOP_SDC)
	DESIGN=skerry_ldm BUILD_DIR=$(TOP_DIR) ENGINE_VIEWS=$(ENGINE_DIR) $(PNR) flow/final_checks.tcl > $@.tmp 2>&1
	mv $@.tmp $@

# engineering change on the routed layout: electrical, setup and hold repair, and the changed nets routed again
$(ENGINE_DIR)/eco.def: $(ENGINE_DIR)/final.def flow/eco.tcl flow/macro_hold.tcl flow/settings/ldm_engine.tcl
	DESIGN=ldm_engine BUILD_DIR=$(ENGINE_DIR) $(PNR) flow/eco.tcl > $(ENGINE_DIR)/eco.log 2>&1

check-flow-routed: $(ENGINE_DIR)/final_checks.log $(TOP_DIR)/final_checks.log
	scripts/check_flow ldm_engine $(ENGINE_DIR) --routed
	scripts/check_flow skerry_ldm $(TOP_DIR) --routed

# the top's supply feed points under the bumps, for the sign-off's IR analysis; the generated file is committed
bumps: $(TOP_DIR)/pdn.odb flow/bumps.tcl
	DESIGN=skerry_ldm BUILD_DIR=$(TOP_DIR) ENGINE_VIEWS=$(ENGINE_DIR) BUMPS_OUT=signoff/skerry_ldm.bumps.toml $(PNR) flow/bumps.tcl

# constraints and taps on the placed layouts
early-engine: $(ENGINE_DIR)/place.def
	signoff run -j $(THREADS) signoff/ldm_engine.toml --early $(ENGINE_DIR)/place.def

early-top: $(TOP_DIR)/place.def
	signoff run -j $(THREADS) signoff/skerry_ldm.toml --early $(TOP_DIR)/place.def

# floorplan and scan targets of the layouts as they stand, rebuilding nothing
check-floorplan-engine:
	scripts/check_floorplan ldm_engine $(ENGINE_DIR)

check-floorplan-top:
	ENGINE_LEF=$(ENGINE_DIR)/ldm_engine.lef scripts/check_floorplan skerry_ldm $(TOP_DIR)

# the committed layout pictures, drawn from each level's GDS
pictures: $(ENGINE_DIR)/final.gds $(TOP_DIR)/final.gds flow/gds_picture.py
	for level in ldm_engine skerry_ldm; do \
	  QT_QPA_PLATFORM=offscreen klayout -b -r flow/gds_picture.py -rd gds=$(BUILD)/$$level/final.gds \
	    -rd out=doc/images/$${level}_routed.png -rd layers=$(PLATFORM)/KLayout/asap7.lyp -rd width=1400 || exit 1; \
	done

# signals, pins and free vertical tracks in each channel of the top's south leg, from its placed layout
channel-report: $(TOP_DIR)/place.def flow/channel_report.tcl
	DESIGN=skerry_ldm BUILD_DIR=$(TOP_DIR) STAGE=place $(PNR) flow/channel_report.tcl > $(TOP_DIR)/channel_report.log 2>&1
	grep -E "^channel|^  " $(TOP_DIR)/channel_report.log

# the committed placed picture of the top, its units in colour, the channels' cells in red and the pins in black
picture-units: $(TOP_DIR)/place.def flow/unit_picture.py
	python3 flow/unit_picture.py $(TOP_DIR)/place.def doc/images/skerry_ldm_units.png $(ENGINE_DIR)/ldm_engine.lef
