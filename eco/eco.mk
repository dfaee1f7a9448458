# ECO SOURCES
# The late doorbell change leaves the frozen sources as they are. Its patches apply, in this order, to a
# copy of the tracked sources in build/eco/src, which builds and tests like the project itself.
ECO_BUILD := build/vfe_eco
ECO_COPY := build/eco/src
ECO_STAGE := build/eco/stage
ECO_PATCHES = $(wildcard eco/rtl.patch eco/bench.patch eco/model.patch)
ECO_TRACKED := eco rtl tb sim checks tests tools flow constraints model signoff design.json Makefile

.PHONY: eco-src eco-bench eco-model

# $(call patched_copy,NAME,STAGE,COPY,TRACKED,PATCHES,DESIGN JSON): copies the tracked paths into STAGE,
# applies the patches in order, brings COPY up to date by content and writes its design description.
define patched_copy
	@rm -rf $(2) && mkdir -p $(2) $(3) $(dir $(6))
	@git ls-files -z -- $(4) | xargs -0 cp --parents -t $(2)
	@for patch in $(5); do \
	    patch -p1 -s -d $(2) < $$patch || { echo "$(1): $$patch does not apply"; exit 1; }; \
	    echo "$(1): applied $$patch"; done
	@rsync -rc --delete --exclude /build $(2)/ $(3)/
	@python3 eco/design_json.py $(3) > $(6)
endef

eco-src:
	@test -f eco/rtl.patch || { echo "eco-src: eco/rtl.patch is missing"; exit 1; }
	$(call patched_copy,eco-src,$(ECO_STAGE),$(ECO_COPY),$(ECO_TRACKED),$(ECO_PATCHES),build/eco/design.json)

eco-bench: eco-src
	$(MAKE) --no-print-directory -C $(ECO_COPY) bench

eco-model: eco-src
	$(MAKE) --no-print-directory -C $(ECO_COPY)/model

# FAILING CASES OF THE ECO BENCH
# The firmware race with its own expectation flipped (+bad_race_expect), and each fault of
# tests/cases/eco_*.patch on a copy of the patched sources, must fail with the message of the check
# they are aimed at.
ECO_FAULTS := build/eco/faults
ECO_FAULT_CASES := clear_wins count_late
ECO_FAULT_MESSAGE_clear_wins := a clearing write left DROPPED_DOORBELLS at
ECO_FAULT_MESSAGE_count_late := a dropped doorbell reached DROPPED_DOORBELLS in another cycle

.PHONY: eco-race-case eco-fault-cases

eco-race-case: eco-src
	@$(MAKE) --no-print-directory -C $(ECO_COPY) bench-must-fail BENCH_CASE=eco_race_case \
	    BENCH_CASE_ARGS="+test=doorbell_check +step=firmware_race +bad_race_expect" \
	    BENCH_CASE_MESSAGE="row after firmware's lower-half write"

eco-fault-cases: $(addprefix eco-fault-,$(ECO_FAULT_CASES))

# $(call bench_fault,NAME,COPY,FOLDER,PATCH,STEP,MESSAGE): the bench of COPY with PATCH applied, in
# FOLDER, must fail the step of doorbell_check with the message.
define bench_fault
	@test -f $(4) || { echo "$(1): $(4) is missing"; exit 1; }
	@mkdir -p $(3)
	@rsync -rc --delete --exclude /build $(2)/ $(3)/
	@patch -p1 -s -d $(3) < $(4) || { echo "$(1): the patch does not apply"; exit 1; }
	@$(MAKE) --no-print-directory -C $(3) bench-must-fail BENCH_CASE=$(basename $(notdir $(4))) \
	    BENCH_CASE_ARGS="+test=doorbell_check +step=$(5)" BENCH_CASE_MESSAGE="$(6)"
endef

eco-fault-%: eco-src
	$(call bench_fault,eco-fault-$*,$(ECO_COPY),$(ECO_FAULTS)/$*,tests/cases/eco_$*.patch,dropped_timing,$(ECO_FAULT_MESSAGE_$*))

# The ECO's placement picture for the documents: cells that the ECO added or changed in red.
ECO_IMAGE_LEFS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: eco-image
eco-image: eco-final
	python3 eco/eco_image.py --def $(ECO_BUILD)/6_final.def --frozen $(BUILD)/6_final.def --lef $(ECO_IMAGE_LEFS) \
	    -o doc/images/eco.png

# MACROS OF THE ECO
# The ECO's frozen table keeps no cell places, since the repair may move the cells it resizes, so this
# check compares every macro's master, place and orientation with the frozen design's.
.PHONY: check-eco-macros check-eco-macros-case
FROZEN_BUILD ?= $(BUILD)
check-eco-macros:
	python3 eco/check_macros.py --frozen $(FROZEN_BUILD)/6_final.def --eco $(ECO_BUILD)/6_final.def

# The same check on a copy of the ECO's DEF with u_desc moved 0.27 um north, which must fail for it.
ECO_MACRO_CASE := build/cases/eco_macro_moved.def
check-eco-macros-case:
	@mkdir -p $(dir $(ECO_MACRO_CASE))
	@python3 -c "import re, sys; \
	    text = open(sys.argv[1]).read(); \
	    pattern = r'(- u_classifier\.u_desc\.u_macro fakeram\S* .*? \( -?\d+ )(-?\d+)'; \
	    moved, count = re.subn(pattern, lambda m: m.group(1) + str(int(m.group(2)) + 270), text, count=1); \
	    sys.exit('no u_desc macro in the DEF') if count != 1 else open(sys.argv[2], 'w').write(moved)" \
	    $(ECO_BUILD)/6_final.def $(ECO_MACRO_CASE)
	@if python3 eco/check_macros.py --frozen $(FROZEN_BUILD)/6_final.def --eco $(ECO_MACRO_CASE) > build/cases/eco_macro_moved.log; then \
	    echo "check-eco-macros-case: FAIL, the check passed a moved macro"; exit 1; fi
	@grep -q '^MISS macros: u_classifier.u_desc.u_macro was' build/cases/eco_macro_moved.log \
	    || { echo "check-eco-macros-case: FAIL, the check failed for another reason"; exit 1; }
	@grep '^MISS' build/cases/eco_macro_moved.log
	@echo "check-eco-macros-case: PASS, the moved macro was found"
