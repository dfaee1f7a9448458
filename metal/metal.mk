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
	@rm -rf $(METAL_STAGE) && mkdir -p $(METAL_STAGE) $(METAL_COPY)
	@git ls-files -z -- $(ECO_TRACKED) metal | xargs -0 cp --parents -t $(METAL_STAGE)
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	    patch -p1 -s -d $(METAL_STAGE) < $$patch || { echo "metal-src: $$patch does not apply"; exit 1; }; \
	    echo "metal-src: applied $$patch"; done
	@rsync -rc --delete --exclude /build $(METAL_STAGE)/ $(METAL_COPY)/
	@mkdir -p build/metal && python3 eco/design_json.py $(METAL_COPY) > build/metal/design.json

metal-bench: metal-src
	$(MAKE) --no-print-directory -C $(METAL_COPY) bench

metal-model: metal-src
	$(MAKE) --no-print-directory -C $(METAL_COPY)/model

# HAND-OFF VIEWS
.PHONY: views-metal
views-metal:
	@$(MAKE) --no-print-directory views VIEW_BUILD=$(METAL_BUILD)
