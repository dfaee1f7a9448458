# LAYOUT STAGES
# Each layout stage runs from the project root as `laypnr -exit flow/STAGE.tcl`, with
#   FLOW_INPUT    the netlist or database that the stage starts from
#   FLOW_OUTPUT   the database that it writes; a DEF or GDS of the stage goes beside it under the same name
#   FLOW_REPORTS  build/vfe/reports, for the stage's reports
#   SDC_FILE      constraints/vfe_func.sdc
#   PLATFORM_DIR  the ASAP7 platform folder
# in the environment. Files are under build/vfe:
#
#   stage         script                  FLOW_INPUT        FLOW_OUTPUT
#   floorplan     flow/floorplan.tcl      1_synth.v         2_floorplan.odb
#   global_place  flow/global_place.tcl   2_floorplan.odb   3_1_gpl.odb
#   scan_stitch   flow/scan_stitch.tcl    3_1_gpl.odb       3_2_scan.odb
#   detail_place  flow/detail_place.tcl   3_2_scan.odb      3_3_place.odb and .def
#   cts           flow/cts.tcl            3_3_place.odb     4_cts.odb
#   global_route  flow/global_route.tcl   4_cts.odb         5_1_grt.odb
#   detail_route  flow/detail_route.tcl   5_1_grt.odb       5_2_route.odb
#   final         flow/final.tcl          5_2_route.odb     6_final.odb, .def, .v (netlist) and .spef
#   (gds)         flow/gds_merge.py       6_final.def       6_final.gds, streamed by KLayout
#
# Checks run the same way on 3_3_place.odb, write a report as FLOW_OUTPUT and exit non-zero on a miss:
# flow/check_place.tcl (reports/check_place.txt) and checks/floorplan.tcl (reports/check_floorplan.txt).
#
# Other flow/*.tcl files are helpers that the stages source (flow/setup.tcl), as are the router's own options
# in tools/*.tcl. A stage runs again only when the content of its input, its script, the helpers, the
# constraints or flow/config.mk changes, or the tool's version does; build/vfe/stamps holds the sha256 of
# what it last ran on.

THREADS ?= 8
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

STAGE_SCRIPTS := flow/floorplan.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/detail_place.tcl \
    flow/cts.tcl flow/global_route.tcl flow/detail_route.tcl flow/final.tcl flow/check_place.tcl flow/views.tcl
FLOW_HELPERS = $(filter-out $(STAGE_SCRIPTS),$(wildcard flow/*.tcl)) \
    $(filter-out tools/synth.tcl tools/eq_netlist.tcl tools/eco_insert.tcl,$(wildcard tools/*.tcl))

# The sha256 of files' contents and of a tool's version, whatever the files' dates and names.
content_sum = { cat $(1) | sha256sum; $(2); } | sha256sum | cut -d' ' -f1

# $(call stamped,NAME,INPUT FILES,VERSION COMMAND,OUTPUT,RECIPE): runs the recipe when the sum has changed.
define stamped
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@for file in $(2); do test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; done
	@set -e; sum=$$($(call content_sum,$(2),$(3))); \
	if [ -f $(4) ] && [ "$$sum" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged, keeping $(4)"; \
	else \
	    rm -f $(STAMPS)/$(1); \
	    echo "$(1): running, log in $(LOGS)/$(1).log"; \
	    if ! ( $(5) ) > $(LOGS)/$(1).log 2>&1; then tail -n 40 $(LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; fi; \
	    test -s $(4) || { echo "$(1): no $(4) written"; exit 1; }; \
	    echo "$$sum" > $(STAMPS)/$(1); \
	fi
endef

# SYNTHESIS
SYNTH_DIR := build/synth
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

synthesize_cmd = DESIGN=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) SYNTH_SDC=$(FUNC_SDC) \
    SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
    RTL_FILES="$(RTL_FILES)" SYNTH_NETLIST=$(BUILD)/1_synth.v gatesyn tools/synth.tcl

define synthesize
	@test -n "$(strip $(RTL_FILES))" || { echo "synth: design.json lists no RTL files"; exit 1; }
	$(call stamped,synth,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC) flow/config.mk,gatesyn --version,$(BUILD)/1_synth.v,$(synthesize_cmd))
	@cp $(SYNTH_DIR)/reports/synth_cells.txt $(REPORTS)/1_synth_cells.txt
	@cat $(SYNTH_DIR)/reports/synth_results.txt
endef

# LAYOUT
layout_env = FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) FLOW_REPORTS=$(REPORTS) SDC_FILE=$(FUNC_SDC) \
    PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(DESIGN) $(if $(FLOW_SETTINGS),FLOW_SETTINGS=$(FLOW_SETTINGS))

# $(call layout_stage,STAGE,INPUT,OUTPUT): the stage's script is flow/STAGE.tcl, or STAGE_SCRIPT_STAGE
# where a design has its own (the compact outline's floorplan).
stage_script = $(or $(STAGE_SCRIPT_$(1)),flow/$(1).tcl)

define layout_stage
	@test -f $(call stage_script,$(1)) || { echo "$(1): $(call stage_script,$(1)) is missing"; exit 1; }
	$(call stamped,$(1),$(2) $(call stage_script,$(1)) $(FLOW_HELPERS) $(FLOW_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) flow/config.mk,laypnr --version,$(3),$(layout_env) laypnr -no_splash -threads $(THREADS) -exit $(call stage_script,$(1)))
endef

# A check stage writes a report in place of a database and fails with the tool's exit status.
define layout_check
	@test -f flow/$(1).tcl || { echo "$(1): flow/$(1).tcl is missing"; exit 1; }
	$(call stamped,$(1),$(2) flow/$(1).tcl $(FLOW_HELPERS) $(FLOW_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) flow/config.mk,laypnr --version,$(REPORTS)/$(1).txt,$(call layout_env,$(1),$(2),$(REPORTS)/$(1).txt) laypnr -no_splash -threads $(THREADS) -exit flow/$(1).tcl)
	@cat $(REPORTS)/$(1).txt
endef

# HAND-OFF VIEWS
# $(call view_session,NAME,CORNERS,SDC[,MODE]): flow/views.tcl on $(VIEW_BUILD)/6_final.odb and its
# SPEF with the Liberty of CORNERS ("slow", "fast" or "slow fast"), writing into $(VIEWS). With a MODE
# it writes that mode's hand-off constraints from SDC, else the corner's timing model.
define view_session
	@echo "views: $(1), log in $(VIEW_LOGS)/views_$(1).log"
	@FLOW_INPUT=$(VIEW_BUILD)/6_final.odb FLOW_OUTPUT=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(DESIGN) \
	    VIEW_SPEF=$(VIEW_BUILD)/6_final.spef VIEW_CORNERS="$(2)" SDC_FILE=$(3) $(if $(4),VIEW_MODE=$(4)) \
	    laypnr -no_splash -threads $(THREADS) -exit flow/views.tcl > $(VIEW_LOGS)/views_$(1).log 2>&1 \
	    || { tail -n 40 $(VIEW_LOGS)/views_$(1).log; echo "views: FAILED"; exit 1; }
	@grep '^Views:' $(VIEW_LOGS)/views_$(1).log || true
endef

# $(call view_lef_run,LEF,PIN ORDER,PIN LIST,LOG): checks/views/lef.tcl reads the abstract with the
# technology LEF alone and writes its pins to PIN LIST; a non-zero status, or a warning or error in the
# log, is a miss.
view_lef_run = VIEW_LEF=$(1) VIEW_PINS=$(2) VIEW_LEF_PINS=$(3) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(DESIGN) \
    laypnr -no_splash -threads $(THREADS) -exit checks/views/lef.tcl > $(4) 2>&1 \
    && ! grep -q '^\[WARNING\|^\[ERROR' $(4)

# FLOORPLAN CHECK
# checks/floorplan.tcl runs as a check stage on the placed database and exits non-zero on a miss.
define floorplan_check
	@test -f checks/floorplan.tcl || { echo "check-floorplan: checks/floorplan.tcl is missing"; exit 1; }
	@mkdir -p $(REPORTS) $(LOGS)
	$(call layout_env,check_floorplan,$(BUILD)/3_3_place.odb,$(REPORTS)/check_floorplan.txt) \
	    laypnr -no_splash -threads $(THREADS) -exit checks/floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
	    || { tail -n 40 $(LOGS)/check_floorplan.log; echo "check-floorplan: FAILED"; exit 1; }
	@tail -n 20 $(LOGS)/check_floorplan.log
endef

# EQUIVALENCE
# eqcheck refuses inputs in its working folder and paths through a link: it runs in the real folder of
# build/eq, with its inputs in build/eq/in. Scan outputs are taken off both designs and scan_en is held low.
EQ_DIR := build/eq
EQ_LIBS = $(foreach vt,LVT RVT SLVT, \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
EQ_WALL_S ?= 1800

eq_netlist_cmd = EQ_DB=$(1) EQ_NETLIST=$(2)/in/net.v PLATFORM_DIR=$(PLATFORM_DIR) \
    laypnr -no_splash -exit tools/eq_netlist.tcl
eq_reference_cmd = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
    --findings $(1)/in/ref_findings.txt -o $(1)/in/ref.v $(2)

# $(call equivalence,DATABASE,FOLDER,RTL FILES,SYNTHESIS STAGES,NAME[,NETLIST STEP]): proves the database's
# netlist equal to the RTL, with the stages of that RTL's synthesis as hints. NAME labels the messages and
# logs. A NETLIST STEP, when given, is a command that then takes the netlist's path as its last argument.
define equivalence
	@test -n "$(strip $(3))" || { echo "$(5): no RTL files"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)/in $(LOGS)
	@echo "$(5): netlist of $(1)"
	@$(call eq_netlist_cmd,$(1),$(2)) > $(LOGS)/$(5)_netlist.log 2>&1 || { tail -n 20 $(LOGS)/$(5)_netlist.log; exit 1; }
	$(if $(6),@$(6) $(2)/in/net.v || { echo "$(5): the netlist step failed"; exit 1; })
	@echo "$(5): reference from the RTL"
	@$(call eq_reference_cmd,$(2),$(3)) > $(LOGS)/$(5)_reference.log 2>&1 || { tail -n 20 $(LOGS)/$(5)_reference.log; exit 1; }
	@cp -r $(4) $(2)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(shell echo $(EQ_LIBS) $(MACRO_LIBS) | sed "s/ /, /g")]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, fabric_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(2)/job.yaml
	@echo "$(5): eqcheck, log in $(2)/eqcheck.log"
	@cd $$(realpath $(2)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -n 15 run.log; \
	    if [ $$status -ne 0 ]; then echo "$(5): FAILED (eqcheck exit $$status)"; exit 1; fi
	@echo "$(5): PASS"
endef

# $(call failing_case,SCRIPT,INPUT,SDC,REPORT): a check run that must fail; the caller reads the report.
define failing_case
	@mkdir -p $(dir $(4))
	@if $(call layout_env,case,$(2),$(4)) SDC_FILE=$(3) laypnr -no_splash -threads $(THREADS) -exit $(1) \
	    > $(basename $(4)).log 2>&1; then echo "$(1) passed a bad input"; exit 1; fi
endef

# The equivalence job of make eq on a netlist with one AND2 turned into an OR2, which must fail.
define equivalence_case
	@test -f $(EQ_DIR)/job.yaml || { echo "eq-case: run make eq first"; exit 1; }
	@rm -rf $(EQ_DIR)-case && cp -r $$(realpath $(EQ_DIR)) $(EQ_DIR)-case
	@line=$$(grep -n -m1 'AND2x2_ASAP7_75t_L ' $(EQ_DIR)-case/in/net.v | cut -d: -f1); \
	    sed -i "$${line}s/AND2x2_ASAP7_75t_L/OR2x2_ASAP7_75t_L/" $(EQ_DIR)-case/in/net.v; \
	    echo "eq-case: net.v line $$line now an OR2"
	@cd $$(realpath $(EQ_DIR)-case) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -m1 'Verdict' run.log; \
	    if [ $$status -ne 1 ]; then echo "eq-case: FAIL, exit $$status where 1 (not equivalent) was due"; exit 1; fi
	@echo "eq-case: PASS, the changed gate was found"
endef
