# LOW-POWER REVISION: SOURCES
# The revision (design vfe_lp) is the metal revision's function with each SRAM macro but the descriptor
# clocked through its own gate. Its sources are the metal revision's patched sources with lp/rtl.patch
# applied on top, in a copy in build/lp/src that builds and tests like the project itself, with the
# metal revision's bench. The released sources stay as they are.
LP_BUILD := build/vfe_lp
LP_COPY := build/lp/src
LP_STAGE := build/lp/stage
LP_PATCHES = $(wildcard lp/rtl.patch)
LP_PATCHED_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("build/lp/design.json"))["files"]))' 2>/dev/null)

.PHONY: lp-src lp-bench

lp-src:
	@test -f lp/rtl.patch || { echo "lp-src: lp/rtl.patch is missing"; exit 1; }
	$(call patched_copy,lp-src,$(LP_STAGE),$(LP_COPY),$(ECO_TRACKED) metal lp,$(ECO_PATCHES) $(METAL_PATCHES) $(LP_PATCHES),build/lp/design.json)

lp-bench: lp-src
	$(MAKE) --no-print-directory -C $(LP_COPY) bench

# LAYOUT
# The revision runs the project's own flow with the released floorplan, its own sources and settings,
# in its own build folder. Stages rerun by content, as for the released grade.
LP_FLOW = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) SYNTH_DIR=$(LP_BUILD)/synth FLOW_SETTINGS=lp/flow_settings.tcl \
    RTL_FILES="$(LP_PATCHED_RTL)"

.PHONY: lp lp-synth lp-place lp-cts lp-global-route lp-route lp-final lp-image

lp: lp-final

lp-synth: lp-src
	@$(LP_FLOW) synth

lp-place: lp-src
	@$(LP_FLOW) place

lp-cts: lp-src
	@$(LP_FLOW) cts

lp-global-route: lp-src
	@$(LP_FLOW) global-route

lp-route: lp-src
	@$(LP_FLOW) route

lp-final: lp-src
	@$(LP_FLOW) final

lp-image: lp-src
	@$(LP_FLOW) routed-image ROUTED_IMAGE=doc/images/lp.png

# FLOORPLAN CHECK
# The revision's cells start at the released 52% within one point.
LP_START_UTILISATION := 52

.PHONY: lp-check-floorplan lp-check-floorplan-case
lp-check-floorplan: lp-place
	@FLOORPLAN_UTILISATION=$(LP_START_UTILISATION) $(LP_FLOW) check-floorplan

# The same check held to 53.3%, which about 500 um2 more cells would give, must fail on the utilisation alone.
LP_FLOORPLAN_CASE := build/cases/lp_floorplan.txt

lp-check-floorplan-case: export FLOORPLAN_UTILISATION = 53.3
lp-check-floorplan-case: lp-place
	$(call utilisation_case,lp-check-floorplan-case,$(LP_BUILD)/3_3_place.odb,$(FUNC_SDC),$(LP_FLOORPLAN_CASE),53.3,the revision's cells)

# HAND-OFF VIEWS
.PHONY: views-lp
views-lp:
	@$(MAKE) --no-print-directory views VIEW_BUILD=$(LP_BUILD)

# EQUIVALENCE
# The final netlist against the revision's own RTL, with the stages of its synthesis as hints.
.PHONY: lp-eq
lp-eq: lp-final
	$(call equivalence,$(LP_BUILD)/6_final.odb,build/lp/eq,$(LP_PATCHED_RTL),$(LP_BUILD)/synth/stages,lp-eq)

# VIEWS AGAINST THE METAL REVISION
# The revision's abstract and pin order against the metal revision's committed views, and its failing case.
.PHONY: check-lp-views check-lp-views-case
check-lp-views:
	$(call compare_views,views/vfe_metal,$(LP_BUILD)/views)

check-lp-views-case:
	$(call compare_views_case,check-lp-views-case,views/vfe_metal,$(LP_BUILD)/views)

# PROJECT CHECKS
# Scan shift through every chain with the macro gates open, four-state reset on the RTL and the netlist,
# the final layout at the revision's utilisation, the floorplan check with its failing case, the gate
# structure of the final layout, the enable proof, the fault patches against the proof and the bench,
# and the views against the metal revision's, each check with its failing case.
LP_CHECKS := build/checks-lp

.PHONY: lp-checks
lp-checks: lp-src
	@FLOORPLAN_UTILISATION=$(LP_START_UTILISATION) $(MAKE) --no-print-directory -k checks lp-check-floorplan \
	    lp-check-floorplan-case lp-check-gates lp-check-gates-case lp-check-gates-driver-case lp-proof lp-proof-cases lp-fault-cases \
	    check-lp-views check-lp-views-case BUILD=$(LP_BUILD) CHECKS=$(LP_CHECKS) XPROP_RTL="$(LP_PATCHED_RTL)"

-include lp/proof.mk
-include lp/gates.mk
