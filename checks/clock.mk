# MACRO CLOCK PINS
# Slew at every SRAM macro clock pin of the final database at TT, SS and FF, with the pin's arrival against
# the registers' mean and the cell that drives it. Every pin must read at most 60 ps at TT. Each corner
# has a session of its own, because a session that holds two corners' Liberty mixes their delays. A last
# pass reads the corners' lines back and writes the verdict.
MACRO_CLOCK_DB ?= $(BUILD)/6_final.odb
MACRO_CLOCK_SPEF ?= $(BUILD)/6_final.spef
MACRO_CLOCK_REPORT ?= $(CHECKS)/macro_clock.txt
MACRO_CLOCK_LOG = $(basename $(MACRO_CLOCK_REPORT)).log

macro_clock_run = CHECKS_DB=$(MACRO_CLOCK_DB) CHECKS_SPEF=$(MACRO_CLOCK_SPEF) CHECKS_SDC=$(FUNC_SDC) \
    CHECKS_OUTPUT=$(MACRO_CLOCK_REPORT) CHECKS_CORNER=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
    timeout $(CHECKS_TIMEOUT) $(CHECKS_LAYOUT_RUN) checks/clock_pins.tcl >> $(MACRO_CLOCK_LOG) 2>&1

.PHONY: check-macro-clock check-macro-clock-case

check-macro-clock:
	@mkdir -p $(dir $(MACRO_CLOCK_REPORT)) && rm -f $(MACRO_CLOCK_REPORT) $(MACRO_CLOCK_LOG)
	@for file in $(MACRO_CLOCK_DB) $(MACRO_CLOCK_SPEF) $(FUNC_SDC); do \
	    test -f $$file || { echo "check-macro-clock: FAIL, $$file is missing"; exit 1; }; done
	@status=0; \
	for corner in TT SS FF; do \
	    echo "check-macro-clock: $$corner session on $(MACRO_CLOCK_DB)"; \
	    $(call macro_clock_run,$$corner) || echo "session $$corner failed with exit $$?" >> $(MACRO_CLOCK_REPORT); \
	done; \
	$(call macro_clock_run,verdict) || status=1; \
	grep '^pin TT\|^worst\|^session\|^macro-clock' $(MACRO_CLOCK_REPORT); \
	if [ $$status -ne 0 ] || ! tail -n 1 $(MACRO_CLOCK_REPORT) | grep -q '^macro-clock PASS'; then \
	    echo "check-macro-clock: FAIL (report $(MACRO_CLOCK_REPORT), log $(MACRO_CLOCK_LOG))"; exit 1; fi
	@echo "check-macro-clock: PASS"

# FAILING CASE
# The frozen design built through final in its own folder with the clock structure of release 1.5, where
# the channel buffer at the open end drives each pin. Its bank clock pins read 61 to 76 ps at TT then.
OPEN_END_BUILD := build/vfe_open_end
OPEN_END_FLOW = $(MAKE) --no-print-directory BUILD=$(OPEN_END_BUILD) SYNTH_DIR=$(OPEN_END_BUILD)/synth \
    FLOW_SETTINGS=tests/cases/open_end_clock.tcl
MACRO_CLOCK_CASE := $(CHECKS)/macro_clock_case.txt

check-macro-clock-case:
	@$(OPEN_END_FLOW) final
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-macro-clock BUILD=$(OPEN_END_BUILD) \
	    MACRO_CLOCK_REPORT=$(MACRO_CLOCK_CASE); then \
	    echo "check-macro-clock-case: FAIL, the check passed the open-end clock structure"; exit 1; fi
	@grep -Eq '^macro-clock FAIL [0-9]+ of 23 pins over 60 ps at TT: [1-9][0-9]* of 8 fakeram_256x128[^;]*$$' $(MACRO_CLOCK_CASE) \
	    || { echo "check-macro-clock-case: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-macro-clock-case: PASS, bank clock pins over 60 ps at TT were found"
