include tools/checks.mk

BUILD ?= build/vfe
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS := build/checks
CHECKS_TIMEOUT ?= 1800

.PHONY: checks check-scan check-xprop check-xprop-rtl check-xprop-synth check-final check-cases \
    check-scan-case check-xprop-case check-final-case check-floorplan-case

checks: check-scan check-xprop check-final check-macro-clock

# CELL MODELS
# The kit's combinational models in all three threshold flavours, with the sequential cells of
# checks/scan/seq_cells.v.
CHECKS_KIT_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, asap7sc7p5t_AO_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v empty.v)
CHECKS_CELLS := $(CHECKS)/cells/asap7_cells.v
CHECKS_MACRO_MODELS := sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeregfile_64x64.v
CHECKS_LEFS := $(addprefix $(PLATFORM_DIR)/lef/, asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef fakeregfile_64x64.lef)

$(CHECKS_CELLS): checks/scan/cell_models.py checks/scan/seq_cells.v
	@mkdir -p $(dir $@)
	python3 checks/scan/cell_models.py --kit $(CHECKS_KIT_MODELS) --own checks/scan/seq_cells.v -o $@

# SCAN SHIFT
# The final netlist when there is one, else a netlist written from the final or the placed database.
SCAN_DB ?= $(firstword $(wildcard $(BUILD)/6_final.odb) $(BUILD)/3_3_place.odb)
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/6_final.v) $(CHECKS)/scan/$(basename $(notdir $(SCAN_DB))).v)
SCAN_DIR ?= $(CHECKS)/scan/design

$(CHECKS)/scan/%.v: $(BUILD)/%.odb checks/scan/write_netlist.tcl
	@mkdir -p $(dir $@)
	CHECKS_DB=$< CHECKS_NETLIST=$@ timeout $(CHECKS_TIMEOUT) $(CHECKS_LAYOUT_RUN) checks/scan/write_netlist.tcl \
	    > $(CHECKS)/scan/write_netlist.log 2>&1 || { tail -n 20 $(CHECKS)/scan/write_netlist.log; exit 1; }

check-scan: $(SCAN_NETLIST) $(CHECKS_CELLS)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@echo "check-scan: $(SCAN_NETLIST)"
	@timeout $(CHECKS_TIMEOUT) python3 checks/scan/trace_chains.py $(SCAN_NETLIST) --lef $(CHECKS_LEFS) --include $(SCAN_DIR)/chains.svh \
	    > $(SCAN_DIR)/chains.txt; status=$$?; cat $(SCAN_DIR)/chains.txt; exit $$status
	@timeout $(CHECKS_TIMEOUT) $(CHECKS_SIM_SHIFT) -I $(SCAN_DIR) --top scan_tb checks/scan/scan_tb.sv \
	    $(SCAN_NETLIST) $(CHECKS_CELLS) $(CHECKS_MACRO_MODELS) > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	    tail -n 20 $(SCAN_DIR)/shift.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log || grep -q '^SCAN FAIL' $(SCAN_DIR)/shift.log; then \
	        echo "check-scan: FAIL (exit $$status, log $(SCAN_DIR)/shift.log)"; exit 1; fi

# FOUR-STATE RESET
# The engine stays disabled and the tables hold unknown contents; no control output may be unknown.
XPROP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# $(call xprop_run,NAME,DESIGN FILES)
define xprop_run
	@rm -rf $(CHECKS)/xprop/$(1) && mkdir -p $(CHECKS)/xprop/$(1)
	@echo "check-xprop $(1): $(firstword $(2)) and $(words $(wordlist 2,9999,$(2))) more files"
	@for file in $(2); do test -f $$file || { echo "check-xprop $(1): $$file is missing"; exit 1; }; done
	@timeout $(CHECKS_TIMEOUT) $(CHECKS_SIM_FOUR_STATE) --top xprop_tb checks/xprop/xprop_tb.sv $(2) \
	    > $(CHECKS)/xprop/$(1)/sim.log 2>&1; status=$$?; \
	    grep -v '^ *Time:' $(CHECKS)/xprop/$(1)/sim.log | tail -n 15; \
	    if [ $$status -ne 0 ] || ! grep -q '^XPROP PASS' $(CHECKS)/xprop/$(1)/sim.log; then \
	        echo "check-xprop $(1): FAIL (exit $$status, log $(CHECKS)/xprop/$(1)/sim.log)"; exit 1; fi
endef

check-xprop: check-xprop-rtl check-xprop-synth

check-xprop-rtl: $(CHECKS_CELLS)
	@test -n "$(strip $(XPROP_RTL))" || { echo "check-xprop rtl: design.json lists no RTL files"; exit 1; }
	$(call xprop_run,rtl,$(XPROP_RTL) $(CHECKS_CELLS) $(CHECKS_MACRO_MODELS))

check-xprop-synth: $(CHECKS_CELLS)
	$(call xprop_run,synth,$(BUILD)/1_synth.v $(CHECKS_CELLS) $(CHECKS_MACRO_MODELS))

# FINAL LAYOUT
# The placed-design check (outline, starting utilisation, macros, pins, chains and supply layers) and the
# threshold mix on the final database, else the placed one; clock insertion and spread once there is a
# clock tree.
FUNC_SDC ?= constraints/vfe_func.sdc
FINAL_DB ?= $(firstword $(wildcard $(BUILD)/6_final.odb) $(BUILD)/3_3_place.odb)
CLOCK_DB ?= $(firstword $(wildcard $(BUILD)/6_final.odb) $(BUILD)/4_cts.odb)
FINAL_SPEF ?= $(wildcard $(BUILD)/6_final.spef)
FINAL_DIR ?= $(CHECKS)/final/design

check-final:
	@rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR); status=0; \
	for step in "floorplan $(FINAL_DB)" "final/vt_mix $(FINAL_DB)" "final/clocks $(CLOCK_DB)"; do \
	    set -- $$step; name=$$(basename $$1); \
	    if [ ! -f "$$2" ]; then echo "check-final $$name: FAIL, no database ($$2)"; status=1; continue; fi; \
	    echo "check-final $$name: $$2"; \
	    FLOW_INPUT=$$2 FLOW_OUTPUT=$(FINAL_DIR)/$$name.txt CHECKS_DB=$$2 CHECKS_SDC=$(FUNC_SDC) \
	        CHECKS_SPEF=$(FINAL_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	        timeout $(CHECKS_TIMEOUT) $(CHECKS_LAYOUT_RUN) checks/$$1.tcl > $(FINAL_DIR)/$$name.log 2>&1 || status=1; \
	    awk '/^[a-z_]+ +(PASS|FAIL)  |^parasitics:/ {shown = 1} shown && !/^\[/' $(FINAL_DIR)/$$name.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-final: FAIL (logs in $(FINAL_DIR))"; exit 1; fi; \
	echo "check-final: PASS"

# CASES THAT MUST FAIL
# Each bad input must fail its check, and for the reason that the case was written for.
check-cases: check-scan-case check-xprop-case check-final-case check-floorplan-case check-macro-clock-case

check-scan-case:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan \
	    SCAN_NETLIST=tests/cases/scan_enable_tied.v SCAN_DIR=$(CHECKS)/scan/case; then \
	    echo "check-scan-case: FAIL, the check passed a bad netlist"; exit 1; fi
	@grep -q '^SCAN FAIL: 1 of 16 chains' $(CHECKS)/scan/case/shift.log \
	    || { echo "check-scan-case: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-scan-case: PASS, chain 9 failed as expected"

check-xprop-case:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xprop-case-run; then \
	    echo "check-xprop-case: FAIL, the check passed a bad design"; exit 1; fi
	@grep -q 'unknown core control output.*host_cpl_valid x' $(CHECKS)/xprop/case/sim.log \
	    || { echo "check-xprop-case: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-xprop-case: PASS, host_cpl_valid was found unknown as expected"

.PHONY: xprop-case-run
xprop-case-run:
	$(call xprop_run,case,tests/cases/xprop_unreset_valid.sv)

check-final-case:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-final FINAL_DB=tests/cases/final_bad.def \
	    CLOCK_DB=tests/cases/final_bad.def FINAL_DIR=$(CHECKS)/final/case; then \
	    echo "check-final-case: FAIL, the check passed a bad layout"; exit 1; fi
	@for miss in '^slvt *FAIL' '^south *FAIL' '^north *FAIL' '^supply *FAIL' '^utilisation *FAIL' \
	    '^CLOCKS FAIL: 1 clock pins'; do \
	    grep -q "$$miss" $(CHECKS)/final/case/*.log || { echo "check-final-case: FAIL, no line $$miss"; exit 1; }; done
	@echo "check-final-case: PASS, every planted miss was found"

# The placed-design check on a layout whose south pins host_req_data[3] and [4] are swapped, and on a
# copy of the placed database with a buffer moved into a clock window in place of some fill.
FLOORPLAN_WINDOW_SOURCE ?= $(BUILD)/3_3_place.odb
FLOORPLAN_WINDOW_CASE := build/cases/floorplan_window_stray.odb

check-floorplan-case:
	@mkdir -p $(CHECKS)/floorplan
	@if FLOW_INPUT=tests/cases/floorplan_swapped_pins.def FLOW_OUTPUT=$(CHECKS)/floorplan/case.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	    timeout $(CHECKS_TIMEOUT) $(CHECKS_LAYOUT_RUN) checks/floorplan.tcl > $(CHECKS)/floorplan/case.log 2>&1; then \
	    echo "check-floorplan-case: FAIL, the check passed a bad layout"; exit 1; fi
	@grep -q '^south *FAIL .*holds host_req_data\[4\] where host_req_data\[3\] belongs' $(CHECKS)/floorplan/case.txt \
	    || { echo "check-floorplan-case: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-floorplan-case: PASS, the swapped south pins were found as expected"
	@test -s $(FLOORPLAN_WINDOW_SOURCE) || { echo "check-floorplan-case: FAIL, no placed database $(FLOORPLAN_WINDOW_SOURCE)"; exit 1; }
	@mkdir -p $(dir $(FLOORPLAN_WINDOW_CASE)) && rm -f $(FLOORPLAN_WINDOW_CASE) $(basename $(FLOORPLAN_WINDOW_CASE)).txt
	@FLOW_INPUT=$(FLOORPLAN_WINDOW_SOURCE) FLOW_OUTPUT=$(FLOORPLAN_WINDOW_CASE) timeout $(CHECKS_TIMEOUT) $(CHECKS_LAYOUT_RUN) \
	    tests/cases/floorplan_window_stray.tcl > $(CHECKS)/floorplan/window_case_db.log 2>&1 \
	    && test -s $(FLOORPLAN_WINDOW_CASE) && test -s $(basename $(FLOORPLAN_WINDOW_CASE)).txt \
	    || { tail -n 20 $(CHECKS)/floorplan/window_case_db.log; echo "check-floorplan-case: FAIL, no window case database"; exit 1; }
	@grep '^Planted:' $(CHECKS)/floorplan/window_case_db.log
	$(call failing_case,checks/floorplan.tcl,$(FLOORPLAN_WINDOW_CASE),$(FUNC_SDC),$(CHECKS)/floorplan/window_case.txt)
	@grep -q '^channels *FAIL .*, 1 misses ' $(CHECKS)/floorplan/window_case.txt \
	    && grep -qF "$$(cat $(basename $(FLOORPLAN_WINDOW_CASE)).txt)" $(CHECKS)/floorplan/window_case.txt \
	    || { echo "check-floorplan-case: FAIL, the window case failed for another reason"; exit 1; }
	@! grep -v '^channels' $(CHECKS)/floorplan/window_case.txt | grep -q ' FAIL ' \
	    || { echo "check-floorplan-case: FAIL, the window case failed more than the channel rule"; exit 1; }
	@grep '^channels' $(CHECKS)/floorplan/window_case.txt
	@echo "check-floorplan-case: PASS, the buffer in the clock window was found as expected"

# $(call utilisation_case,NAME,DATABASE,SDC,REPORT,FIGURE,CELLS): the floorplan check on DATABASE, held by
# the caller's FLOORPLAN_UTILISATION to FIGURE percent, must fail on the utilisation alone.
define utilisation_case
	@test -s $(2) || { echo "$(1): $(2) is missing"; exit 1; }
	$(call failing_case,checks/floorplan.tcl,$(2),$(3),$(4))
	@grep -q '^utilisation *FAIL .*($(5) % within 1 point)' $(4) || { echo "$(1): FAIL, no utilisation miss"; exit 1; }
	@! grep -v '^utilisation' $(4) | grep -q ' FAIL ' || { echo "$(1): FAIL, the check failed for another reason"; exit 1; }
	@grep '^utilisation' $(4)
	@echo "$(1): PASS, $(6) were found off the stated figure"
endef
