# TIMED ENDPOINTS
# Every endpoint of the shift mode of a final netlist at SS, with its SPEF: timed, untimed and unclocked
# counts, and the first untimed pins. The mode passes only with no endpoint untimed. The functional mode
# can be read the same way with ENDPOINTS_MODE=func ENDPOINTS_SDC=$(FUNC_SDC).
ENDPOINTS_MODE ?= shift
ENDPOINTS_SDC ?= $(SHIFT_SDC)
ENDPOINTS_NETLIST ?= $(BUILD)/6_final.v
ENDPOINTS_SPEF ?= $(BUILD)/6_final.spef
ENDPOINTS_REPORT ?= $(CHECKS)/endpoints_$(ENDPOINTS_MODE).txt

endpoints_run = CHECKS_NETLIST=$(ENDPOINTS_NETLIST) CHECKS_TOP=$(DESIGN) CHECKS_SPEF=$(ENDPOINTS_SPEF) CHECKS_SDC="$(1)" CHECKS_MODE=$(ENDPOINTS_MODE) \
    CHECKS_OUTPUT=$(2) PLATFORM_DIR=$(PLATFORM_DIR) timeout $(CHECKS_TIMEOUT) sta -no_splash -exit checks/endpoints.tcl \
    > $(basename $(2)).log 2>&1

.PHONY: check-endpoints check-endpoints-case check-endpoints-designs

check-endpoints:
	@mkdir -p $(dir $(ENDPOINTS_REPORT)) && rm -f $(ENDPOINTS_REPORT)
	@for file in $(ENDPOINTS_NETLIST) $(ENDPOINTS_SPEF) $(ENDPOINTS_SDC); do \
	    test -f $$file || { echo "check-endpoints: FAIL, $$file is missing"; exit 1; }; done
	@$(call endpoints_run,$(ENDPOINTS_SDC),$(ENDPOINTS_REPORT)); status=$$?; \
	    grep '^endpoints\|^untimed\|^unclocked\|^problem' $(ENDPOINTS_REPORT) 2>/dev/null; \
	    if [ $$status -ne 0 ] || ! tail -n 1 $(ENDPOINTS_REPORT) | grep -q '^endpoints PASS'; then \
	    echo "check-endpoints: FAIL $(ENDPOINTS_NETLIST) (report $(ENDPOINTS_REPORT), log $(basename $(ENDPOINTS_REPORT)).log)"; exit 1; fi
	@echo "check-endpoints: PASS $(ENDPOINTS_NETLIST)"

# The six final databases, each with its own shift constraints, into build/checks/endpoints/.
ENDPOINTS_DESIGNS := vfe:$(SHIFT_SDC) vfe_eco:$(SHIFT_SDC) vfe_metal:$(SHIFT_SDC) vfe_1ghz:constraints/vfe_1ghz_shift.sdc \
    vfe_compact:$(SHIFT_SDC) vfe_lp:$(SHIFT_SDC)

check-endpoints-designs:
	@status=0; for entry in $(ENDPOINTS_DESIGNS); do design=$${entry%%:*}; sdc=$${entry#*:}; \
	    $(MAKE) --no-print-directory check-endpoints ENDPOINTS_NETLIST=build/$$design/6_final.v \
	        ENDPOINTS_SPEF=build/$$design/6_final.spef ENDPOINTS_SDC=$$sdc \
	        ENDPOINTS_REPORT=$(CHECKS)/endpoints/$${design}_$(ENDPOINTS_MODE).txt || status=1; done; exit $$status

# FAILING CASE
# The frozen design's shift constraints with scan_en held at 1 again, as they stood up to release 1.6. The
# clock gates then pass no edge in the timer, and the check must fail on untimed register pins alone.
ENDPOINTS_CASE := build/cases/endpoints

check-endpoints-case:
	@mkdir -p $(ENDPOINTS_CASE)
	@{ cat $(SHIFT_SDC); echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(ENDPOINTS_CASE)/shift_scan_en_held.sdc
	@if $(call endpoints_run,$(ENDPOINTS_CASE)/shift_scan_en_held.sdc,$(ENDPOINTS_CASE)/report.txt); then \
	    echo "check-endpoints-case: FAIL, the check passed scan_en held at 1"; exit 1; fi
	@grep '^endpoints' $(ENDPOINTS_CASE)/report.txt
	@grep -Eq '^endpoints shift: [0-9]+ endpoints at SS, [0-9]+ timed \([0-9]+ by an input.s bound alone\), [1-9][0-9]* untimed \([1-9][0-9]* instance pins, [0-9]+ ports\)' \
	    $(ENDPOINTS_CASE)/report.txt && ! grep -q '^problem' $(ENDPOINTS_CASE)/report.txt \
	    || { echo "check-endpoints-case: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-endpoints-case: PASS, the registers behind the clock gates were found untimed"
