# 1 GHZ SPEED GRADE: SOURCES
# The grade (design vfe_1ghz) is the metal revision's function at a 1.000 ns core clock. Its sources are the
# metal revision's patched sources with the patches of speed/ applied on top, in a copy in build/speed/src
# that builds and tests like the project itself. speed/design.patch gives the copy's design description the
# grade's clock and constraints, so that the bench runs at the grade's period. The released sources stay
# as they are.
SPEED_BUILD := build/vfe_1ghz
SPEED_COPY := build/speed/src
SPEED_STAGE := build/speed/stage
SPEED_PATCHES = $(wildcard speed/design.patch speed/rtl.patch speed/bench.patch speed/model.patch)
SPEED_PATCHED_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("build/speed/design.json"))["files"]))' 2>/dev/null)
SPEED_FUNC_SDC := constraints/vfe_1ghz_func.sdc
SPEED_SHIFT_SDC := constraints/vfe_1ghz_shift.sdc

.PHONY: speed-src speed-bench speed-model

speed-src:
	@test -f speed/design.patch || { echo "speed-src: speed/design.patch is missing"; exit 1; }
	$(call patched_copy,speed-src,$(SPEED_STAGE),$(SPEED_COPY),$(ECO_TRACKED) metal speed,$(ECO_PATCHES) $(METAL_PATCHES) $(SPEED_PATCHES),build/speed/design.json)

speed-bench: speed-src
	$(MAKE) --no-print-directory -C $(SPEED_COPY) bench

speed-model: speed-src
	$(MAKE) --no-print-directory -C $(SPEED_COPY)/model

# HAND-OFF VIEWS
.PHONY: views-speed
views-speed:
	@$(MAKE) --no-print-directory views VIEW_BUILD=$(SPEED_BUILD) FUNC_SDC=$(SPEED_FUNC_SDC) SHIFT_SDC=$(SPEED_SHIFT_SDC)

# LAYOUT
# The grade runs the project's own flow, stage by stage, with its sources, its constraints and its build
# folder in place of the released grade's. Stages rerun by content, as for the released grade.
SPEED_FLOW = $(MAKE) --no-print-directory BUILD=$(SPEED_BUILD) SYNTH_DIR=$(SPEED_BUILD)/synth FLOW_SETTINGS=speed/flow_settings.tcl \
    RTL_FILES="$(SPEED_PATCHED_RTL)" FUNC_SDC=$(SPEED_FUNC_SDC) SHIFT_SDC=$(SPEED_SHIFT_SDC)

.PHONY: speed speed-synth speed-place speed-route speed-final speed-eq speed-check-floorplan speed-power-sources

speed: speed-final

speed-synth: speed-src
	@$(SPEED_FLOW) synth

speed-place: speed-src
	@$(SPEED_FLOW) place

speed-route: speed-src
	@$(SPEED_FLOW) route

speed-final: speed-src
	@$(SPEED_FLOW) final

# Routed layout picture for the documents.
.PHONY: speed-image
speed-image: speed-src
	@$(SPEED_FLOW) routed-image ROUTED_IMAGE=doc/images/speed.png

# FLOORPLAN CHECK
# The grade's cells start at 52.04% of the released die (the plan, section Speed grade at 1 GHz), and the
# check holds them to that figure.
SPEED_START_UTILISATION := 52.04

speed-check-floorplan: speed-place
	@FLOORPLAN_UTILISATION=$(SPEED_START_UTILISATION) $(SPEED_FLOW) check-floorplan

# The check on the grade's placed database held to 53.3%, the figure that about 500 um2 more cells would
# give, must fail on the utilisation alone.
SPEED_FLOORPLAN_CASE := build/cases/speed_floorplan.txt

.PHONY: speed-check-floorplan-case
speed-check-floorplan-case: export FLOORPLAN_UTILISATION = 53.3
speed-check-floorplan-case: speed-place
	$(call utilisation_case,speed-check-floorplan-case,$(SPEED_BUILD)/3_3_place.odb,$(SPEED_FUNC_SDC),$(SPEED_FLOORPLAN_CASE),53.3,the grade's cells)

# The bumps' feed points follow the grade's final straps.
speed-power-sources: speed-final
	python3 signoff/power_sources.py $(SPEED_BUILD)/6_final.def > signoff/vfe_1ghz_power.toml

# The final netlist against the grade's RTL, with the stages of its synthesis as hints.
speed-eq: speed-final
	$(call equivalence,$(SPEED_BUILD)/6_final.odb,build/speed/eq,$(SPEED_PATCHED_RTL),$(SPEED_BUILD)/synth/stages,speed-eq)

# VIEWS AGAINST THE RELEASED GRADE
# The grade's abstract and pin order against the released grade's committed views, and its failing case.
.PHONY: check-speed-views check-speed-views-case
check-speed-views:
	$(call compare_views,views/vfe_metal,$(SPEED_BUILD)/views)

check-speed-views-case:
	$(call compare_views_case,check-speed-views-case,views/vfe_metal,$(SPEED_BUILD)/views)

# PROJECT CHECKS
# Scan shift through every chain, four-state reset on the RTL and the netlist, the final layout at the
# grade's stated utilisation and constraints, the floorplan check on the placed database, the views
# against the released grade's, and the failing cases of the last two.
SPEED_CHECKS := build/checks-speed

.PHONY: speed-checks
speed-checks: speed-src
	@FLOORPLAN_UTILISATION=$(SPEED_START_UTILISATION) $(MAKE) --no-print-directory -k checks speed-check-floorplan \
	    speed-check-floorplan-case check-speed-views check-speed-views-case \
	    BUILD=$(SPEED_BUILD) CHECKS=$(SPEED_CHECKS) FUNC_SDC=$(SPEED_FUNC_SDC) XPROP_RTL="$(SPEED_PATCHED_RTL)"
