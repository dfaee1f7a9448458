include flow/config.mk
include tools/flow.mk
-include tools/sim.mk
include checks/checks.mk
-include checks/clock.mk
-include checks/views.mk
-include checks/endpoints.mk
include eco/eco.mk
include tools/eco.mk
-include metal/metal.mk
-include tools/metal.mk
-include speed/speed.mk
-include tools/speed.mk
-include compact/compact.mk
-include tools/compact.mk
-include lp/lp.mk
-include tools/lp.mk

ifeq ($(wildcard tools/sim.mk),)
bench:
	@echo "bench: tools/sim.mk is missing"; exit 1
endif

.PHONY: all synth floorplan global_place scan_stitch place check-place check-place-case cts global-route route final routed-image views signoff ci-benches signoff-ci-eco signoff-ci-metal signoff-ci-speed \
    bench model eq eq-case early check-floorplan power-sources signoff-ci ci clean

all: place

# SYNTHESIS
synth:
	$(synthesize)

# PLACEMENT
floorplan: synth
	$(call layout_stage,floorplan,$(BUILD)/1_synth.v,$(BUILD)/2_floorplan.odb)

global_place: floorplan
	$(call layout_stage,global_place,$(BUILD)/2_floorplan.odb,$(BUILD)/3_1_gpl.odb)

scan_stitch: global_place
	$(call layout_stage,scan_stitch,$(BUILD)/3_1_gpl.odb,$(BUILD)/3_2_scan.odb)

place: scan_stitch
	$(call layout_stage,detail_place,$(BUILD)/3_2_scan.odb,$(BUILD)/3_3_place.odb)

# Unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies.
check-place: place
	$(call layout_check,check_place,$(BUILD)/3_3_place.odb)

# The placement check on a layout with two overlapping macros outside the rows, cells off the supplies, an
# input without a delay, an output without one and a constraint that names a missing port.
check-place-case:
	$(call failing_case,flow/check_place.tcl,tests/cases/place_bad.def,tests/cases/place_bad.sdc,build/cases/place_bad.txt)
	@for miss in constraint endpoint macro placement supply; do \
	    grep -q "^MISS $$miss:" build/cases/place_bad.txt || { echo "check-place-case: no $$miss miss found"; exit 1; }; done
	@echo "check-place-case: PASS, every planted miss was found"

# CLOCK TREE AND ROUTING
cts: place
	$(call layout_stage,cts,$(BUILD)/3_3_place.odb,$(BUILD)/4_cts.odb)

global-route: cts
	$(call layout_stage,global_route,$(BUILD)/4_cts.odb,$(BUILD)/5_1_grt.odb)

route: global-route
	$(call layout_stage,detail_route,$(BUILD)/5_1_grt.odb,$(BUILD)/5_2_route.odb)

final: route
	$(call layout_stage,final,$(BUILD)/5_2_route.odb,$(BUILD)/6_final.odb)
	$(call stamped,gds,$(BUILD)/6_final.def flow/gds_merge.py,$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)',$(BUILD)/6_final.gds,$(gds_merge_cmd))

# GDS
# KLayout streams the final DEF with the kit's layer map and the cells' layouts as instances. The SRAM
# macros have no layout in the kit and stay empty cells.
PYTHON_EXE ?= python3
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
gds_merge_cmd = $(PYTHON_EXE) flow/gds_merge.py --def $(BUILD)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fake.*' --top $(DESIGN) -o $(BUILD)/6_final.gds

# Routed layout picture for the documents.
ROUTED_IMAGE ?= doc/images/routed.png
routed-image: final
	FLOW_INPUT=$(BUILD)/6_final.def FLOW_OUTPUT=$(ROUTED_IMAGE) PLATFORM_DIR=$(PLATFORM_DIR) \
	    IMAGE_LAYERS="M2 M3 M4 M5 M6 M7 V2 V3 V4 V5 V6" IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/layout_image.tcl > $(LOGS)/routed_image.log 2>&1

# HAND-OFF VIEWS
# The views of the database in VIEW_BUILD: build/vfe for the frozen design (make views) and
# build/vfe_eco for the ECO (make views-eco), each folder with 6_final.odb, .def, .v, .spef and .gds.
# Hand-off constraints of both modes come from a session with both corners, and each Liberty model from
# a session with its corner alone. Every view is then read back, and any miss fails the target. The
# abstract, the models and the pin order are committed in views/vfe and views/vfe_eco.
VIEW_BUILD ?= $(BUILD)
VIEWS = $(VIEW_BUILD)/views
VIEW_WORK = $(VIEW_BUILD)/views_work
VIEW_LOGS = $(VIEW_BUILD)/logs
VIEW_COMMITTED = views/$(notdir $(VIEW_BUILD))
VIEW_KEPT = $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_south_pins.txt
VIEW_FILES = $(DESIGN).gds $(DESIGN).v $(DESIGN).spef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(VIEW_KEPT)

.PHONY: views-eco views-commit views-readback views-case

views: $(if $(filter $(BUILD),$(VIEW_BUILD)),final)
	@for file in $(addprefix $(VIEW_BUILD)/6_final.,odb def v spef gds); do \
	    test -s $$file || { echo "views: $$file is missing"; exit 1; }; done
	@rm -rf $(VIEWS) $(VIEW_WORK) && mkdir -p $(VIEWS) $(VIEW_WORK) $(VIEW_LOGS)
	cp $(VIEW_BUILD)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(VIEW_BUILD)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(VIEW_BUILD)/6_final.spef $(VIEWS)/$(DESIGN).spef
	$(call view_session,func,slow fast,$(FUNC_SDC),func)
	$(call view_session,shift,slow fast,$(SHIFT_SDC),shift)
	sed '/^set_driving_cell/d' $(VIEWS)/$(DESIGN)_func.sdc > $(VIEW_WORK)/$(DESIGN)_func_model.sdc
	$(call view_session,slow,slow,$(VIEW_WORK)/$(DESIGN)_func_model.sdc)
	$(call view_session,fast,fast,$(VIEW_WORK)/$(DESIGN)_func_model.sdc)
	@for view in $(VIEW_FILES); do test -s $(VIEWS)/$$view || { echo "views: no $$view written"; exit 1; }; done
	@$(MAKE) --no-print-directory views-readback VIEW_BUILD=$(VIEW_BUILD)
	@ls -l $(VIEWS)

views-eco:
	@$(MAKE) --no-print-directory views VIEW_BUILD=build/vfe_eco

# Copies the views that are committed into views/vfe (or views/vfe_eco with VIEW_BUILD=build/vfe_eco).
views-commit:
	@mkdir -p $(VIEW_COMMITTED)
	cp $(addprefix $(VIEWS)/,$(VIEW_KEPT)) $(VIEW_COMMITTED)/

# READ-BACK
# A bare timing session holds only the kit's and the macros' Liberty, the netlist and the view under
# test. A warning or error in its log is a miss, as is a non-zero status.
VIEW_STA_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(DESIGN) VIEW_NETLIST=$(VIEWS)/$(DESIGN).v VIEW_SPEF=$(VIEWS)/$(DESIGN).spef
view_sta_run = $(VIEW_STA_ENV) $(2) sta -no_splash -exit $(1) > $(3) 2>&1 && ! grep -q '^Warning\|^Error' $(3)
view_result = { grep '^views \|^MISS' $(1); grep -m 5 '^Warning\|^Error\|^\[WARNING\|^\[ERROR' $(1); }

views-readback:
	@mkdir -p $(VIEW_WORK) $(VIEW_LOGS)
	@echo "views: abstract and pin order, log in $(VIEW_LOGS)/views_lef.log"
	@$(call view_lef_run,$(VIEWS)/$(DESIGN).lef,$(VIEWS)/$(DESIGN)_south_pins.txt,$(VIEW_WORK)/lef_pins.txt,$(VIEW_LOGS)/views_lef.log); \
	    status=$$?; $(call view_result,$(VIEW_LOGS)/views_lef.log); test $$status = 0 || { echo "views: abstract FAILED"; exit 1; }
	@echo "views: models, log in $(VIEW_LOGS)/views_model.log"
	@$(call view_sta_run,checks/views/model.tcl,VIEW_FUNC_SDC=$(VIEWS)/$(DESIGN)_func.sdc VIEW_LEF_PINS=$(VIEW_WORK)/lef_pins.txt \
	    VIEW_MODEL_SLOW=$(VIEWS)/$(DESIGN)_slow.lib VIEW_MODEL_FAST=$(VIEWS)/$(DESIGN)_fast.lib,$(VIEW_LOGS)/views_model.log); \
	    status=$$?; $(call view_result,$(VIEW_LOGS)/views_model.log); test $$status = 0 || { echo "views: models FAILED"; exit 1; }
	@for mode in func shift; do for corner in slow fast; do \
	    log=$(VIEW_LOGS)/views_constraints_$${mode}_$$corner.log; echo "views: $$mode constraints at $$corner, log in $$log"; \
	    $(call view_sta_run,checks/views/constraints.tcl,VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=$(VIEWS)/$(DESIGN)_$$mode.sdc,$$log); \
	    status=$$?; $(call view_result,$$log); test $$status = 0 || { echo "views: $$mode constraints FAILED"; exit 1; }; done; done
	@$(PYTHON_EXE) checks/views/gds.py $(VIEWS)/$(DESIGN).gds --lef $(VIEWS)/$(DESIGN).lef --top $(DESIGN) \
	    || { echo "views: GDS FAILED"; exit 1; }
	@echo "views: every view of $(VIEW_BUILD) read back"

# The read-back on bad inputs, each of which must fail for its planted miss: the constraints of
# tests/cases/views_bad.sdc, the pin order with two south pins swapped and a slow model with a pin
# renamed. Run make views first.
VIEW_CASES = build/cases/views
views-case:
	@test -s $(VIEWS)/$(DESIGN)_func.sdc || { echo "views-case: run make views first"; exit 1; }
	@rm -rf $(VIEW_CASES) && mkdir -p $(VIEW_CASES)
	@if $(call view_sta_run,checks/views/constraints.tcl,VIEW_MODE=case VIEW_CORNER=slow VIEW_SDC=tests/cases/views_bad.sdc,$(VIEW_CASES)/constraints.log); then \
	    echo "views-case: FAIL, the constraints' read-back passed a bad input"; exit 1; fi
	@for miss in "^Warning.*port 'host_req_vaild' not found" '^MISS constraints: .*missing set_output_delay with no timed path: db_notify_valid'; do \
	    grep -q "$$miss" $(VIEW_CASES)/constraints.log || { echo "views-case: FAIL, no line $$miss"; exit 1; }; done
	@sed -e 's/ host_req_data\[3\] / host_req_data[X] /' -e 's/ host_req_data\[4\] / host_req_data[3] /' \
	    -e 's/ host_req_data\[X\] / host_req_data[4] /' $(VIEWS)/$(DESIGN)_south_pins.txt > $(VIEW_CASES)/south_pins.txt
	@if $(call view_lef_run,$(VIEWS)/$(DESIGN).lef,$(VIEW_CASES)/south_pins.txt,$(VIEW_CASES)/lef_pins.txt,$(VIEW_CASES)/lef.log); then \
	    echo "views-case: FAIL, the pin order's read-back passed two swapped pins"; exit 1; fi
	@grep -q '^MISS lef: south position .* holds host_req_data\[3\] where the pin order has host_req_data\[4\]' $(VIEW_CASES)/lef.log \
	    || { echo "views-case: FAIL, the swapped pins were not found"; exit 1; }
	@sed 's/pin("mbox_out_ready")/pin("mbox_out_reddy")/' $(VIEWS)/$(DESIGN)_slow.lib > $(VIEW_CASES)/slow.lib
	@if $(call view_sta_run,checks/views/model.tcl,VIEW_FUNC_SDC=$(VIEWS)/$(DESIGN)_func.sdc VIEW_LEF_PINS=$(VIEW_WORK)/lef_pins.txt \
	    VIEW_MODEL_SLOW=$(VIEW_CASES)/slow.lib VIEW_MODEL_FAST=$(VIEWS)/$(DESIGN)_fast.lib,$(VIEW_CASES)/model.log); then \
	    echo "views-case: FAIL, the models' read-back passed a renamed pin"; exit 1; fi
	@grep -q '^MISS model: mbox_out_ready is a port of the netlist and not a pin of the slow model' $(VIEW_CASES)/model.log \
	    || { echo "views-case: FAIL, the renamed pin was not found"; exit 1; }
	@echo "views-case: PASS, the missing port, the port without a delay, the swapped pins and the renamed pin were found"

# CHECKS
eq: place
	$(call equivalence,$(BUILD)/3_3_place.odb,$(EQ_DIR),$(RTL_FILES),$(SYNTH_DIR)/stages,eq)

eq-case: eq
	$(equivalence_case)

early: place
	signoff run signoff/vfe.toml --early $(BUILD)/3_3_place.def --out build/signoff-early

check-floorplan: place
	$(floorplan_check)

# The bumps' feed points follow the final straps.
power-sources: final
	python3 signoff/power_sources.py $(BUILD)/6_final.def > signoff/vfe_power.toml

# The sign-off command and the project's own checks run on the frozen design, the ECO, the metal
# revision, the 1 GHz grade, the compact outline and the low-power revision, each with its views built
# first for the rebuilt check, and the later designs' netlists are proved equal to their RTL; any miss
# fails the target. The six sign-off runs go two at a time, each on half the threads, beside the checks.
ECO_CHECKS := build/checks-eco
METAL_CHECKS := build/checks-metal
SIGNOFF_RUNS := vfe:signoff vfe_eco:signoff_eco vfe_metal:signoff_metal vfe_1ghz:signoff_speed \
    vfe_compact:signoff_compact vfe_lp:signoff_lp
SIGNOFF_JOBS ?= $(shell echo $$(( ($(THREADS) + 1) / 2 )))

SIGNOFF_RUN_TARGETS := $(addprefix signoff-run-,$(foreach run,$(SIGNOFF_RUNS),$(word 1,$(subst :, ,$(run)))))

.PHONY: signoff-runs $(SIGNOFF_RUN_TARGETS)
signoff-runs: $(SIGNOFF_RUN_TARGETS)

$(SIGNOFF_RUN_TARGETS): signoff-run-%:
	@mkdir -p build
	-signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$* > build/signoff/$*.log 2>&1; \
	    echo $$? > build/$(word 2,$(subst :, ,$(filter $*:%,$(SIGNOFF_RUNS)))).status; tail -n 3 build/signoff/$*.log

signoff: signoff-layouts
	@mkdir -p build/signoff
	@rm -f $(addprefix build/,$(addsuffix .status,$(SIGNOFF_RESULTS)))
	-$(MAKE) --no-print-directory -j 3 signoff-checks signoff-runs
	@status=0; for result in $(SIGNOFF_RESULTS); do \
	    if [ "$$(cat build/$$result.status 2>/dev/null)" != 0 ]; then echo "signoff: $$result did not pass"; status=1; fi; done; \
	    exit $$status

SIGNOFF_RESULTS := signoff signoff_eco signoff_metal signoff_speed signoff_compact signoff_lp checks checks_eco \
    checks_metal checks_speed checks_compact checks_lp equivalence endpoints

# The six layouts one after another, then their views three at a time.
.PHONY: signoff-layouts signoff-checks
signoff-layouts:
	$(MAKE) --no-print-directory final power-sources eco-final metal-final speed-final speed-power-sources \
	    compact-final compact-power-sources lp-final
	$(MAKE) --no-print-directory -j 3 views views-eco views-metal views-speed views-compact views-lp

# The project's checks, the equivalence proofs and the shift mode's timed endpoints of every design, beside
# the sign-off runs.
signoff-checks:
	-$(MAKE) --no-print-directory -k check-floorplan checks check-macro-clock-case check-views-release check-views-release-case; echo $$? > build/checks.status
	-$(MAKE) --no-print-directory -k checks check-eco-macros check-eco-macros-case BUILD=$(ECO_BUILD) FROZEN_BUILD=$(BUILD) \
	    CHECKS=$(ECO_CHECKS) XPROP_RTL="$(ECO_PATCHED_RTL)"; echo $$? > build/checks_eco.status
	-$(MAKE) --no-print-directory -k checks check-eco-macros check-eco-macros-case check-metal-views check-metal-views-case \
	    BUILD=$(METAL_BUILD) FROZEN_BUILD=$(ECO_BUILD) \
	    ECO_BUILD=$(METAL_BUILD) CHECKS=$(METAL_CHECKS) XPROP_RTL="$(METAL_PATCHED_RTL)"; echo $$? > build/checks_metal.status
	-$(MAKE) --no-print-directory -k speed-checks; echo $$? > build/checks_speed.status
	-$(MAKE) --no-print-directory -k compact-checks; echo $$? > build/checks_compact.status
	-$(MAKE) --no-print-directory -k lp-checks; echo $$? > build/checks_lp.status
	-$(MAKE) --no-print-directory -k eco-eq metal-eq speed-eq compact-eq lp-eq; echo $$? > build/equivalence.status
	-$(MAKE) --no-print-directory -k check-endpoints-designs check-endpoints-case; echo $$? > build/endpoints.status

signoff-ci:
	signoff run signoff/vfe.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

# The ECO's patched sources and bench, as signoff-ci does for the frozen ones.
signoff-ci-eco: eco-src
	signoff run signoff/vfe_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-eco

# The metal revision's patched sources and bench.
signoff-ci-metal: metal-src
	signoff run signoff/vfe_metal.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-metal

# The 1 GHz grade's sources and bench, at the grade's period.
signoff-ci-speed: speed-src
	signoff run signoff/vfe_1ghz.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-speed

model:
	$(MAKE) -C model

# Continuous integration: sources and bench of every design with the failing cases of the benches (the
# four benches two at a time), the inserted logic's synthesis on bad constraints, the flow to detailed
# placement with its checks, equivalence of the placed netlist, early sign-off and the floorplan check,
# the 1 GHz grade's flow to detailed placement with its floorplan check and that check's failing case,
# the compact outline's flow to detailed placement with its floorplan and pin checks and their failing
# cases, and the low-power revision's enable proof with its failing cases and its flow to detailed
# placement with the floorplan check.
.PHONY: ci-benches
ci-benches:
	$(MAKE) --no-print-directory -j 2 signoff-ci signoff-ci-eco signoff-ci-metal signoff-ci-speed

ci: ci-benches bench-case eco-race-case eco-fault-cases eco-insert-case check-place \
    check-place-case eq eq-case early check-floorplan check-floorplan-case metal-fault-cases speed-check-floorplan \
    speed-check-floorplan-case compact-check-floorplan compact-check-floorplan-case compact-check-pins compact-check-pins-case \
    lp-proof lp-proof-cases lp-check-floorplan check-views-release-case

clean:
	rm -rf $(BUILD) $(SYNTH_DIR) build/eq build/signoff-ci build/signoff-early
