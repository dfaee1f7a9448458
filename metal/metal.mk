# METAL-ONLY REVISION: SOURCES
# The check-disable bit (CTRL bit 1) is a third design, vfe_metal. Its sources are the ECO's patched
# sources with the patches of metal/ applied on top, in a copy in build/metal/src that builds and tests
# like the project itself. The frozen and ECO sources stay as released.
METAL_BUILD := build/vfe_metal
METAL_COPY := build/metal/src
METAL_STAGE := build/metal/stage
METAL_PATCHES = $(wildcard metal/rtl.patch metal/bench.patch metal/model.patch)
METAL_PATCHED_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("build/metal/design.json"))["files"]))' 2>/dev/null)

.PHONY: metal-src metal-bench metal-model

metal-src:
	@test -f metal/rtl.patch || { echo "metal-src: metal/rtl.patch is missing"; exit 1; }
	$(call patched_copy,metal-src,$(METAL_STAGE),$(METAL_COPY),$(ECO_TRACKED) metal,$(ECO_PATCHES) $(METAL_PATCHES),build/metal/design.json)

metal-bench: metal-src
	$(MAKE) --no-print-directory -C $(METAL_COPY) bench

metal-model: metal-src
	$(MAKE) --no-print-directory -C $(METAL_COPY)/model

# HAND-OFF VIEWS
.PHONY: views-metal
views-metal:
	@$(MAKE) --no-print-directory views VIEW_BUILD=$(METAL_BUILD)

# FAILING CASES OF THE METAL BENCH
# Each fault of tests/cases/metal_*.patch, on a copy of the metal sources, must fail the timing step of
# CTRL bit 1 with the message that names its cycle.
METAL_FAULTS := build/metal/faults
METAL_FAULT_CASES := early late
METAL_FAULT_MESSAGE_early := CTRL bit 1 set reached the index check one cycle early
METAL_FAULT_MESSAGE_late := CTRL bit 1 set reached the index check one cycle late

.PHONY: metal-fault-cases

metal-fault-cases: $(addprefix metal-fault-,$(METAL_FAULT_CASES))

metal-fault-%: metal-src
	$(call bench_fault,metal-fault-$*,$(METAL_COPY),$(METAL_FAULTS)/$*,tests/cases/metal_$*.patch,disable_timing,$(METAL_FAULT_MESSAGE_$*))

# $(call compare_views,BASE,BUILT): the abstract and pin order in the views folder BUILT against those in
# BASE: size, pins and pin order equal, obstructions counted.
compare_views = python3 metal/compare_views.py --base $(1)/vfe.lef $(1)/vfe_south_pins.txt --revision $(2)/vfe.lef $(2)/vfe_south_pins.txt

# $(call compare_views_case,NAME,BASE,BUILT): the same comparison with ahb_haddr[0] moved 54 nm north in a
# copy of BUILT's abstract, which must fail for that pin.
define compare_views_case
	@mkdir -p build/cases
	@sed 's/^        RECT  0 51.168 0.192 51.192 ;$$/        RECT  0 51.222 0.192 51.246 ;/' $(3)/vfe.lef > build/cases/$(1).lef
	@! cmp -s $(3)/vfe.lef build/cases/$(1).lef || { echo "$(1): the pin was not found to move"; exit 1; }
	@if python3 metal/compare_views.py --base $(2)/vfe.lef $(2)/vfe_south_pins.txt \
	    --revision build/cases/$(1).lef $(3)/vfe_south_pins.txt > build/cases/$(1).log; then \
	    echo "$(1): FAIL, the comparison passed a moved pin"; exit 1; fi
	@grep -q '^MISS views: pin ahb_haddr\[0\] differs' build/cases/$(1).log \
	    || { echo "$(1): FAIL, the comparison failed for another reason"; exit 1; }
	@grep '^MISS' build/cases/$(1).log
	@echo "$(1): PASS, the moved pin was found"
endef

# The metal revision's abstract and pin order against the ECO's committed views, and its failing case.
.PHONY: check-metal-views check-metal-views-case
check-metal-views:
	$(call compare_views,views/vfe_eco,$(METAL_BUILD)/views)

check-metal-views-case:
	$(call compare_views_case,check-metal-views-case,views/vfe_eco,$(METAL_BUILD)/views)

# The metal revision's picture for the documents, with the nets routed again and the layers that
# changed printed: connected spares red, changed wires blue.
.PHONY: metal-image
metal-image:
	python3 metal/metal_image.py --def $(METAL_BUILD)/6_final.def --base $(ECO_BUILD)/6_final.def --lef $(ECO_IMAGE_LEFS) \
	    -o doc/images/metal.png
