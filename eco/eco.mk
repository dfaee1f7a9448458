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
