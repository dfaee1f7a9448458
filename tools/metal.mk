# METAL-ONLY REVISION: STAGES
# The check-disable bit runs on the ECO's final database in $(ECO_BUILD) and writes vfe_metal into
# $(METAL_BUILD) under the same file names. Stages rerun by content, as in flow.mk.
#
#   stage         tool     script                     output
#   metal-synth   gatesyn  tools/synth.tcl (copy)     the patched RTL's netlist, for the proofs
#   metal-taps    python   metal/metal_taps.py        taps.tcl: the ECO nets that the change reads and cuts
#   metal-layout  laypnr   metal/metal_layout.tcl     5_2_route.odb: spares connected, routed again
#   metal-final   laypnr   metal/metal_final.tcl      6_final.odb, .def, .v, .spef, and the GDS
#   metal-eq      eqcheck                             the final netlist against the patched RTL

METAL_REPORTS := $(METAL_BUILD)/reports
METAL_PATCHED_NETLIST := $(METAL_COPY)/build/vfe/1_synth.v

.PHONY: metal metal-synth metal-taps metal-layout metal-final metal-eq

metal: metal-final

metal-synth: metal-src
	@$(MAKE) --no-print-directory -C $(METAL_COPY) synth THREADS=$(THREADS)
	@mkdir -p $(METAL_BUILD) && cp $(METAL_PATCHED_NETLIST) $(METAL_BUILD)/1_synth.v

metal_taps_cmd = python3 metal/metal_taps.py $(ECO_BUILD)/6_final.v --lib $(SYNTH_LIBS) --tcl $(METAL_BUILD)/taps.tcl

metal-taps: eco-final
	@mkdir -p $(METAL_BUILD)
	$(call stamped,metal_taps,$(ECO_BUILD)/6_final.v metal/metal_taps.py eco/netlist.py,python3 --version,$(METAL_BUILD)/taps.tcl,$(metal_taps_cmd))

metal_env = FLOW_INPUT=$(1) FLOW_OUTPUT=$(2) FLOW_REPORTS=$(METAL_REPORTS) SDC_FILE=$(FUNC_SDC) \
    PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(DESIGN) METAL_TAPS=$(METAL_BUILD)/taps.tcl

metal-layout: metal-taps
	@mkdir -p $(METAL_REPORTS)
	$(call stamped,metal_layout,$(ECO_BUILD)/6_final.odb metal/metal_layout.tcl $(METAL_BUILD)/taps.tcl \
	    $(FLOW_HELPERS) $(FUNC_SDC) flow/config.mk,laypnr --version,$(METAL_BUILD)/5_2_route.odb,\
	    $(call metal_env,$(ECO_BUILD)/6_final.odb,$(METAL_BUILD)/5_2_route.odb) laypnr -no_splash -threads $(THREADS) -exit metal/metal_layout.tcl)

metal_gds_cmd = $(PYTHON_EXE) flow/gds_merge.py --def $(METAL_BUILD)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fake.*' --top $(DESIGN) -o $(METAL_BUILD)/6_final.gds

metal-final: metal-layout metal-synth
	$(call stamped,metal_final,$(METAL_BUILD)/5_2_route.odb metal/metal_final.tcl $(FLOW_HELPERS) $(FUNC_SDC) flow/config.mk,laypnr --version,\
	    $(METAL_BUILD)/6_final.odb,$(call metal_env,$(METAL_BUILD)/5_2_route.odb,$(METAL_BUILD)/6_final.odb) \
	    laypnr -no_splash -threads $(THREADS) -exit metal/metal_final.tcl)
	$(call stamped,metal_gds,$(METAL_BUILD)/6_final.def flow/gds_merge.py,$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)',$(METAL_BUILD)/6_final.gds,$(metal_gds_cmd))

# METAL EQUIVALENCE
# The final netlist against the patched RTL, with the stages of the patched RTL's synthesis as hints. In
# the check's copy of the netlist the connected spare flop carries its register's name, since eqcheck
# pairs registers by name first: under the spare's own name it ended INCONCLUSIVE after 10 minutes
# ("no relation between the registers was found"), and with the name it proves the netlist in seconds.
METAL_EQ_DIR := build/metal/eq

metal-eq: metal-final
	$(call equivalence,$(METAL_BUILD)/6_final.odb,$(METAL_EQ_DIR),$(METAL_PATCHED_RTL),$(METAL_COPY)/build/synth/stages,metal-eq,\
	    python3 metal/eq_names.py --synth $(METAL_BUILD)/1_synth.v --base-synth $(ECO_BUILD)/1_synth.v)

# PATHS THROUGH THE SPARES
.PHONY: metal-paths
metal-paths:
	@test -s $(METAL_BUILD)/6_final.odb || { echo "metal-paths: $(METAL_BUILD)/6_final.odb is missing"; exit 1; }
	@mkdir -p $(METAL_REPORTS)
	FLOW_INPUT=$(METAL_BUILD)/6_final.odb FLOW_REPORTS=$(METAL_REPORTS) SDC_FILE=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    laypnr -no_splash -threads $(THREADS) -exit metal/metal_paths.tcl > $(LOGS)/metal_paths.log 2>&1 \
	    || { tail -n 20 $(LOGS)/metal_paths.log; exit 1; }
	@cat $(METAL_REPORTS)/metal_spare_paths.txt
	@$(MAKE) --no-print-directory eco-paths PATHS_BUILD=$(METAL_BUILD)
