include flow/config.mk
include tools/flow.mk
-include tools/sim.mk
include checks/checks.mk

ifeq ($(wildcard tools/sim.mk),)
bench:
	@echo "bench: tools/sim.mk is missing"; exit 1
endif

.PHONY: all synth floorplan global_place scan_stitch place check-place check-place-case cts route final signoff \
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
	-signoff run signoff/vfe.toml --out build/signoff; echo $$? > build/signoff.status
	$(MAKE) --no-print-directory checks
	@test "$$(cat build/signoff.status)" = 0 || { echo "signoff: the sign-off command did not pass"; exit 1; }

signoff-ci:
	signoff run signoff/vfe.toml --only lock,design,bench --out build/signoff-ci

model:
	$(MAKE) -C model

# Continuous integration: sources and bench, the flow to detailed placement with its checks, equivalence
# of the placed netlist, early sign-off and the floorplan check.
ci: signoff-ci check-place check-place-case eq eq-case early check-floorplan

clean:
	rm -rf $(BUILD) $(SYNTH_DIR) build/eq build/signoff-ci build/signoff-early
