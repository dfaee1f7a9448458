# LOW-POWER REVISION: MACRO GATES
# make lp-gate-timing reports each macro clock pin with its buffer, gate and slew, the clock-gating
# setup of every macro gate, the worst paths and the hold at the SRAM inputs, on a saved stage of the
# revision (GATES_STAGE: place, cts, global_route or final), in build/vfe_lp/reports/gates_<stage>.txt.
# On the final database a second session adds each macro clock pin's slew at TT.
GATES_STAGE ?= global_route
GATES_DB_place := 3_3_place.odb
GATES_DB_cts := 4_cts.odb
GATES_DB_global_route := 5_1_grt.odb
GATES_DB_final := 6_final.odb

.PHONY: lp-gate-timing
lp-gate-timing:
	@test -s $(LP_BUILD)/$(GATES_DB_$(GATES_STAGE)) || { echo "lp-gate-timing: $(LP_BUILD)/$(GATES_DB_$(GATES_STAGE)) is missing"; exit 1; }
	@FLOW_INPUT=$(LP_BUILD)/$(GATES_DB_$(GATES_STAGE)) GATES_STAGE=$(GATES_STAGE) GATES_SPEF=$(LP_BUILD)/6_final.spef \
	    GATES_OUTPUT=$(LP_BUILD)/reports/gates_$(GATES_STAGE).txt SDC_FILE=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    laypnr -no_splash -threads $(THREADS) -exit lp/gate_timing.tcl > $(LP_BUILD)/logs/gates_$(GATES_STAGE).log 2>&1 \
	    || { tail -n 20 $(LP_BUILD)/logs/gates_$(GATES_STAGE).log; echo "lp-gate-timing: FAILED"; exit 1; }
	@if [ "$(GATES_STAGE)" = final ]; then \
	    FLOW_INPUT=$(LP_BUILD)/6_final.odb GATES_SPEF=$(LP_BUILD)/6_final.spef GATES_OUTPUT=$(LP_BUILD)/reports/gates_final.txt \
	        SDC_FILE=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) laypnr -no_splash -threads $(THREADS) -exit lp/macro_slew.tcl \
	        > $(LP_BUILD)/logs/gates_slew.log 2>&1 || { tail -n 20 $(LP_BUILD)/logs/gates_slew.log; echo "lp-gate-timing: FAILED"; exit 1; }; fi
	@grep -v '^ \|^$$\|^-' $(LP_BUILD)/reports/gates_$(GATES_STAGE).txt | grep '^pin\|^gate\|^hold\|^slew'
