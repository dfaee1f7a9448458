# COMPACT OUTLINE: LAYOUT
# The compact outline (design vfe_compact) is the metal revision's sources, bench and constraints in a
# smaller die, built through the project's own flow with its own floorplan script and settings, in its
# own build folder. Stages rerun by content, as for the released grade.
COMPACT_BUILD := build/vfe_compact
COMPACT_FLOW = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) SYNTH_DIR=$(COMPACT_BUILD)/synth \
    FLOW_SETTINGS=compact/flow_settings.tcl STAGE_SCRIPT_floorplan=compact/floorplan.tcl RTL_FILES="$(METAL_PATCHED_RTL)"

.PHONY: compact compact-synth compact-floorplan compact-place compact-global-route compact-route compact-final compact-image

compact: compact-final

compact-synth: metal-src
	@$(COMPACT_FLOW) synth

compact-floorplan: metal-src
	@$(COMPACT_FLOW) floorplan

compact-place: metal-src
	@$(COMPACT_FLOW) place

compact-global-route: metal-src
	@$(COMPACT_FLOW) global-route

compact-route: metal-src
	@$(COMPACT_FLOW) route

compact-final: metal-src
	@$(COMPACT_FLOW) final

compact-image: metal-src
	@$(COMPACT_FLOW) routed-image ROUTED_IMAGE=doc/images/compact.png

# FLOORPLAN CHECK
# The derivative starts at 65% (the plan, section Compact outline) with the port band cut to 10 um
# under the FIFOs, and the check holds it to that figure within one point.
COMPACT_CHECK_ENV = FLOORPLAN_UTILISATION=65 FLOORPLAN_PORT_BAND=10

.PHONY: compact-check-floorplan compact-check-floorplan-case
compact-check-floorplan: compact-place
	@$(COMPACT_CHECK_ENV) $(COMPACT_FLOW) check-floorplan

# The same check held to 63%, which 650 um2 fewer cells would give, must fail on the utilisation alone.
COMPACT_FLOORPLAN_CASE := build/cases/compact_floorplan.txt

compact-check-floorplan-case: export FLOORPLAN_UTILISATION = 63
compact-check-floorplan-case: export FLOORPLAN_PORT_BAND = 10
compact-check-floorplan-case: compact-place
	$(call utilisation_case,compact-check-floorplan-case,$(COMPACT_BUILD)/3_3_place.odb,$(FUNC_SDC),$(COMPACT_FLOORPLAN_CASE),63,the derivative's cells)

# PIN CHECK
# The south pins of the placed layout, in order, with their layer, against the released grade's
# committed pin order, the x positions aside; 128 west pins on M4 and none north or east.
COMPACT_PINS_DEF ?= $(COMPACT_BUILD)/3_3_place.def
compact_pins = python3 compact/pin_order.py --released views/vfe_metal/vfe_south_pins.txt --def $(1)

.PHONY: compact-check-pins compact-check-pins-case
compact-check-pins: compact-place
	$(call compact_pins,$(COMPACT_PINS_DEF))

# The same check on a copy of the placed layout with host_cpl_data[7] and host_cpl_data[8] swapped.
compact-check-pins-case: compact-place
	@mkdir -p build/cases
	@sed -e 's/^\( *- \)host_cpl_data\[7\] /\1SWAP /' -e 's/^\( *- \)host_cpl_data\[8\] /\1host_cpl_data[7] /' \
	    -e 's/^\( *- \)SWAP /\1host_cpl_data[8] /' $(COMPACT_PINS_DEF) > build/cases/compact_pins.def
	@! cmp -s $(COMPACT_PINS_DEF) build/cases/compact_pins.def || { echo "compact-check-pins-case: no pin was swapped"; exit 1; }
	@if $(call compact_pins,build/cases/compact_pins.def) > build/cases/compact_pins.txt; then \
	    echo "compact-check-pins-case: FAIL, the check passed two swapped pins"; exit 1; fi
	@grep -q '^MISS pins: south position [0-9]* holds host_cpl_data\[8\] on M5 where the released order has host_cpl_data\[7\] on M5' \
	    build/cases/compact_pins.txt || { cat build/cases/compact_pins.txt; echo "compact-check-pins-case: FAIL, the swap was not found"; exit 1; }
	@grep '^MISS' build/cases/compact_pins.txt
	@echo "compact-check-pins-case: PASS, the swapped pins were found"

# POWER SOURCES
# The bumps' feed points follow the derivative's final straps, centred along each strap.
.PHONY: compact-power-sources
compact-power-sources: compact-final
	python3 signoff/power_sources.py --centred $(COMPACT_BUILD)/6_final.def > signoff/vfe_compact_power.toml

# EQUIVALENCE
# The final netlist against the metal revision's RTL, with the stages of its synthesis as hints.
.PHONY: compact-eq
compact-eq: compact-final
	$(call equivalence,$(COMPACT_BUILD)/6_final.odb,build/compact/eq,$(METAL_PATCHED_RTL),$(COMPACT_BUILD)/synth/stages,compact-eq)

# HAND-OFF VIEWS
.PHONY: views-compact
views-compact:
	@$(MAKE) --no-print-directory views VIEW_BUILD=$(COMPACT_BUILD)

# PROJECT CHECKS
# Scan shift through every chain, four-state reset on the RTL and the netlist, the final layout at the
# derivative's stated utilisation, the floorplan and pin checks on the placed database with their
# failing cases, and the pin check on the final layout.
COMPACT_CHECKS := build/checks-compact

.PHONY: compact-checks
compact-checks: metal-src
	@$(COMPACT_CHECK_ENV) $(MAKE) --no-print-directory -k checks compact-check-floorplan compact-check-floorplan-case \
	    compact-check-pins compact-check-pins-case BUILD=$(COMPACT_BUILD) CHECKS=$(COMPACT_CHECKS) XPROP_RTL="$(METAL_PATCHED_RTL)"
	$(call compact_pins,$(COMPACT_BUILD)/6_final.def)
