# ECO STAGES
# The late doorbell change runs on the frozen final database in $(BUILD) and writes the ECO design into
# $(ECO_BUILD) under the frozen design's file names. Stages rerun by content, as in flow.mk.
#
#   stage        tool     script                     output
#   eco-synth    gatesyn  tools/synth.tcl (copy)     the patched RTL's netlist, for the proofs and names
#   eco-taps     python   eco/find_taps.py           taps.tcl: the frozen nets that the change reads
#   eco-insert   gatesyn  tools/eco_insert.tcl       insert.v and insert.tcl: the inserted logic
#   eco-layout   laypnr   eco/eco_layout.tcl         5_2_route.odb: inserted, placed and routed
#   eco-repair   laypnr   eco/eco_repair.tcl         5_3_repair.odb: timing repaired on extracted wires, routed
#   eco-final    laypnr   flow/final.tcl             6_final.odb, .def, .v, .spef, and the GDS
#   eco-eq       eqcheck                             the ECO netlist against the patched RTL

ECO_REPORTS := $(ECO_BUILD)/reports
ECO_PATCHED_NETLIST := $(ECO_COPY)/build/vfe/1_synth.v
ECO_PATCHED_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("build/eco/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco eco-synth eco-taps eco-insert eco-layout eco-repair eco-final eco-eq

eco: eco-final

eco-synth: eco-src
	@$(MAKE) --no-print-directory -C $(ECO_COPY) synth THREADS=$(THREADS)
	@mkdir -p $(ECO_BUILD) && cp $(ECO_PATCHED_NETLIST) $(ECO_BUILD)/1_synth.v

eco_taps_cmd = python3 eco/find_taps.py $(BUILD)/6_final.v --lib $(SYNTH_LIBS) --tcl $(ECO_BUILD)/taps.tcl

eco-taps: final
	@mkdir -p $(ECO_BUILD)
	$(call stamped,eco_taps,$(BUILD)/6_final.v eco/find_taps.py eco/netlist.py,python3 --version,$(ECO_BUILD)/taps.tcl,$(eco_taps_cmd))

# $(call eco_insert_cmd,CONSTRAINTS,FOLDER): insert.v and insert.tcl into FOLDER
eco_insert_cmd = SYNTH_LIBS="$(SYNTH_LIBS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" THREADS=$(THREADS) \
    ECO_INSERT_RTL=eco/vfe_eco_insert.sv ECO_INSERT_SDC=$(1) \
    ECO_INSERT_NETLIST=$(2)/insert.v gatesyn tools/eco_insert.tcl \
    && python3 eco/insert_table.py $(2)/insert.v --patched $(ECO_BUILD)/1_synth.v -o $(2)/insert.tcl

eco-insert: eco-taps eco-synth
	$(call stamped,eco_insert,eco/vfe_eco_insert.sv constraints/vfe_eco_insert.sdc tools/eco_insert.tcl eco/insert_table.py \
	    $(ECO_BUILD)/1_synth.v,gatesyn --version,$(ECO_BUILD)/insert.tcl,$(call eco_insert_cmd,constraints/vfe_eco_insert.sdc,$(ECO_BUILD)))

# INSERTED LOGIC ON BAD CONSTRAINTS
# The stage's command on tests/cases/eco_insert_bad.sdc, whose comment tail 'to 100.' stands as a
# command line. It passes only if synthesis stops on that line and writes no netlist.
ECO_INSERT_CASE := build/cases/eco_insert
ECO_INSERT_BAD_SDC := tests/cases/eco_insert_bad.sdc

.PHONY: eco-insert-case
eco-insert-case:
	@rm -rf $(ECO_INSERT_CASE) && mkdir -p $(ECO_INSERT_CASE)
	@if ( $(call eco_insert_cmd,$(ECO_INSERT_BAD_SDC),$(ECO_INSERT_CASE)) ) > $(ECO_INSERT_CASE)/eco_insert.log 2>&1; then \
	    echo "eco-insert-case: FAIL, synthesis went on past the bad constraint line"; exit 1; fi
	@line=$$(grep -n -x 'to 100.' $(ECO_INSERT_BAD_SDC) | cut -d: -f1); \
	    grep -A1 '^ERROR: \[TCL-002\] invalid command name "to"' $(ECO_INSERT_CASE)/eco_insert.log \
	    | grep -q "in file \"$(ECO_INSERT_BAD_SDC)\" line $$line\$$" \
	    || { tail -n 20 $(ECO_INSERT_CASE)/eco_insert.log; echo "eco-insert-case: FAIL, no error on line $$line"; exit 1; }; \
	    grep -B1 -m1 "in file \"$(ECO_INSERT_BAD_SDC)\"" $(ECO_INSERT_CASE)/eco_insert.log
	@test ! -e $(ECO_INSERT_CASE)/insert.v || { echo "eco-insert-case: FAIL, a netlist was written"; exit 1; }
	@echo "eco-insert-case: PASS, synthesis stopped on the bad constraint line"

eco_layout_env = FLOW_INPUT=$(1) FLOW_OUTPUT=$(2) FLOW_REPORTS=$(ECO_REPORTS) SDC_FILE=$(FUNC_SDC) \
    PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(DESIGN) ECO_TAPS=$(ECO_BUILD)/taps.tcl ECO_CELLS=$(ECO_BUILD)/insert.tcl

eco-layout: eco-insert
	@mkdir -p $(ECO_REPORTS)
	$(call stamped,eco_layout,$(BUILD)/6_final.odb eco/eco_layout.tcl $(ECO_BUILD)/taps.tcl $(ECO_BUILD)/insert.tcl \
	    $(FLOW_HELPERS) $(FUNC_SDC) flow/config.mk,laypnr --version,$(ECO_BUILD)/5_2_route.odb,\
	    $(call eco_layout_env,$(BUILD)/6_final.odb,$(ECO_BUILD)/5_2_route.odb) laypnr -no_splash -threads $(THREADS) -exit eco/eco_layout.tcl)

eco-repair: eco-layout
	$(call stamped,eco_repair,$(ECO_BUILD)/5_2_route.odb eco/eco_repair.tcl $(FLOW_HELPERS) $(FUNC_SDC) flow/config.mk,laypnr --version,\
	    $(ECO_BUILD)/5_3_repair.odb,$(call eco_layout_env,$(ECO_BUILD)/5_2_route.odb,$(ECO_BUILD)/5_3_repair.odb) \
	    laypnr -no_splash -threads $(THREADS) -exit eco/eco_repair.tcl)

eco_gds_cmd = $(PYTHON_EXE) flow/gds_merge.py --def $(ECO_BUILD)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fake.*' --top $(DESIGN) -o $(ECO_BUILD)/6_final.gds

eco-final: eco-repair
	$(call stamped,eco_final,$(ECO_BUILD)/5_3_repair.odb flow/final.tcl $(FLOW_HELPERS) $(FUNC_SDC) flow/config.mk,laypnr --version,\
	    $(ECO_BUILD)/6_final.odb,$(call eco_layout_env,$(ECO_BUILD)/5_3_repair.odb,$(ECO_BUILD)/6_final.odb) \
	    laypnr -no_splash -threads $(THREADS) -exit flow/final.tcl)
	$(call stamped,eco_gds,$(ECO_BUILD)/6_final.def flow/gds_merge.py,$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)',$(ECO_BUILD)/6_final.gds,$(eco_gds_cmd))

# ECO EQUIVALENCE
# The ECO netlist against the patched RTL, as make eq does for the frozen design, with the stages of
# the patched RTL's synthesis as hints: its registers carry the ECO netlist's names.
ECO_EQ_DIR := build/eco/eq

eco-eq: eco-final
	$(call equivalence,$(ECO_BUILD)/6_final.odb,$(ECO_EQ_DIR),$(ECO_PATCHED_RTL),$(ECO_COPY)/build/synth/stages,eco-eq)

# PATHS STAGE BY STAGE
# The worst setup paths into the slot count and the queue macros' write data and the worst hold paths,
# each pin with its place, from the final database of PATHS_BUILD (the ECO by default,
# build/vfe for the frozen design) and its SPEF.
PATHS_BUILD ?= $(ECO_BUILD)

.PHONY: eco-paths
eco-paths:
	@test -s $(PATHS_BUILD)/6_final.odb || { echo "eco-paths: $(PATHS_BUILD)/6_final.odb is missing"; exit 1; }
	@mkdir -p $(PATHS_BUILD)/reports $(LOGS)
	FLOW_INPUT=$(PATHS_BUILD)/6_final.odb FLOW_REPORTS=$(PATHS_BUILD)/reports SDC_FILE=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    laypnr -no_splash -threads $(THREADS) -exit eco/path_stages.tcl > $(LOGS)/eco_paths.log 2>&1 \
	    || { tail -n 20 $(LOGS)/eco_paths.log; exit 1; }
	python3 eco/path_table.py $(addprefix $(PATHS_BUILD)/reports/paths_,reserved.json write_data.json hold.json)
