# ECO SOURCES
# The late doorbell change leaves the frozen sources as they are. Its patches apply, in this order, to a
# copy of the tracked sources in build/eco/src, which builds and tests like the project itself.
ECO_BUILD := build/vfe_eco
ECO_COPY := build/eco/src
ECO_STAGE := build/eco/stage
ECO_PATCHES = $(wildcard eco/rtl.patch eco/bench.patch eco/model.patch)
ECO_TRACKED := eco rtl tb sim checks tests tools flow constraints model signoff design.json Makefile

.PHONY: eco-src eco-bench eco-model

eco-src:
	@test -f eco/rtl.patch || { echo "eco-src: eco/rtl.patch is missing"; exit 1; }
	@rm -rf $(ECO_STAGE) && mkdir -p $(ECO_STAGE) $(ECO_COPY)
	@git ls-files -z -- $(ECO_TRACKED) | xargs -0 cp --parents -t $(ECO_STAGE)
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_STAGE) < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	    echo "eco-src: applied $$patch"; done
	@rsync -rc --delete --exclude /build $(ECO_STAGE)/ $(ECO_COPY)/
	@python3 eco/design_json.py $(ECO_COPY) > build/eco/design.json

eco-bench: eco-src
	$(MAKE) --no-print-directory -C $(ECO_COPY) bench

eco-model: eco-src
	$(MAKE) --no-print-directory -C $(ECO_COPY)/model

# The ECO's placement picture for the documents: cells that the ECO added or changed in red.
ECO_IMAGE_LEFS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: eco-image
eco-image: eco-final
	python3 eco/eco_image.py --def $(ECO_BUILD)/6_final.def --frozen $(BUILD)/6_final.def --lef $(ECO_IMAGE_LEFS) \
	    -o doc/images/eco.png
