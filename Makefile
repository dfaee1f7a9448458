include flow/config.mk
include tools/flow.mk
-include tools/sim.mk
include checks/checks.mk
include eco/eco.mk
include tools/eco.mk

ifeq ($(wildcard tools/sim.mk),)
bench:
	@echo "bench: tools/sim.mk is missing"; exit 1
endif

.PHONY: all synth floorplan global_place scan_stitch place check-place check-place-case cts route final routed-image views signoff \
    bench model eq eq-case early check-floorplan power-sources signoff-ci ci clean

all: place

# SYNTHESIS
synth:
	$(synthesize)

# PLACEMENT
floorplan: synth
	$(call layout_stage,floorplan,$(BUILD)/1_synth.v,$(BUILD)/2_floorplan.odb)

global_place: floorplan
	$(call layout_stage,global_place,$(BUILD)/2_floorplan.odb,$(BUILD)/3_1_gpl.odb)

scan_stitch: global_place
	$(call layout_stage,scan_stitch,$(BUILD)/3_1_gpl.odb,$(BUILD)/3_2_scan.odb)

place: scan_stitch
	$(call layout_stage,detail_place,$(BUILD)/3_2_scan.odb,$(BUILD)/3_3_place.odb)

# Unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies.
check-place: place
	$(call layout_check,check_place,$(BUILD)/3_3_place.odb)

# The placement check on a layout with two overlapping macros outside the rows, cells off the supplies, an
# input without a delay, an output without one and a constraint that names a missing port.
check-place-case:
	$(call failing_case,flow/check_place.tcl,tests/cases/place_bad.def,tests/cases/place_bad.sdc,build/cases/place_bad.txt)
	@for miss in constraint endpoint macro placement supply; do \
	    grep -q "^MISS $$miss:" build/cases/place_bad.txt || { echo "check-place-case: no $$miss miss found"; exit 1; }; done
	@echo "check-place-case: PASS, every planted miss was found"

# CLOCK TREE AND ROUTING
cts: place
	$(call layout_stage,cts,$(BUILD)/3_3_place.odb,$(BUILD)/4_cts.odb)

route: cts
	$(call layout_stage,global_route,$(BUILD)/4_cts.odb,$(BUILD)/5_1_grt.odb)
	$(call layout_stage,detail_route,$(BUILD)/5_1_grt.odb,$(BUILD)/5_2_route.odb)

final: route
	$(call layout_stage,final,$(BUILD)/5_2_route.odb,$(BUILD)/6_final.odb)
	$(call stamped,gds,$(BUILD)/6_final.def flow/gds_merge.py,$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)',$(BUILD)/6_final.gds,$(gds_merge_cmd))

# GDS
# KLayout streams the final DEF with the kit's layer map and the cells' layouts as instances. The SRAM
# macros have no layout in the kit and stay empty cells.
PYTHON_EXE ?= python3
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
gds_merge_cmd = $(PYTHON_EXE) flow/gds_merge.py --def $(BUILD)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fake.*' --top $(DESIGN) -o $(BUILD)/6_final.gds

# Routed layout picture for the documents.
routed-image: final
	FLOW_INPUT=$(BUILD)/6_final.def FLOW_OUTPUT=doc/images/routed.png PLATFORM_DIR=$(PLATFORM_DIR) \
	    IMAGE_LAYERS="M2 M3 M4 M5 M6 M7 V2 V3 V4 V5 V6" IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/layout_image.tcl > $(LOGS)/routed_image.log 2>&1

# HAND-OFF VIEWS
# Abstract, Liberty models at the slow and the fast corner, netlist, SPEF per corner, constraints and
# the south pin order. The models' constraints drop set_driving_cell, which the model would count
# into every arc.
VIEWS := $(BUILD)/views
views: final
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS) $(LOGS)
	cp $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS)/
	cp $(BUILD)/6_final.v $(VIEWS)/$(DESIGN).v
	sed '/^ *set_driving_cell/d' $(FUNC_SDC) > $(VIEWS)/$(DESIGN)_func_model.sdc
	$(call view_session,slow)
	$(call view_session,fast)
	@for view in $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_slow.spef $(DESIGN)_fast.spef \
	    $(DESIGN)_south_pins.txt; do test -s $(VIEWS)/$$view || { echo "views: no $$view written"; exit 1; }; done
	@ls $(VIEWS)

# CHECKS
eq: place
	$(call equivalence,$(BUILD)/3_3_place.odb)

eq-case: eq
	$(equivalence_case)

early: place
	signoff run signoff/vfe.toml --early $(BUILD)/3_3_place.def --out build/signoff-early

check-floorplan: place
	$(floorplan_check)

# The bumps' feed points follow the final straps.
power-sources: final
	python3 signoff/power_sources.py $(BUILD)/6_final.def > signoff/vfe_power.toml

# The sign-off command and the project's own checks both run; either failing fails the target.
signoff: final power-sources
	@mkdir -p build
	-signoff run signoff/vfe.toml -j $(THREADS) --record --out build/signoff/vfe; echo $$? > build/signoff.status
	$(MAKE) --no-print-directory -k check-floorplan checks
	@test "$$(cat build/signoff.status)" = 0 || { echo "signoff: the sign-off command did not pass"; exit 1; }

signoff-ci:
	signoff run signoff/vfe.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

model:
	$(MAKE) -C model

# Continuous integration: sources and bench, the flow to detailed placement with its checks, equivalence
# of the placed netlist, early sign-off and the floorplan check.
ci: signoff-ci bench-demo check-place check-place-case eq eq-case early check-floorplan check-floorplan-case

clean:
	rm -rf $(BUILD) $(SYNTH_DIR) build/eq build/signoff-ci build/signoff-early
