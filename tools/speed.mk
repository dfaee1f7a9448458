# 1 GHZ SPEED GRADE: PATHS
# make speed-paths times a database under the grade's constraints at the slow corner, in both modes, with
# speed/paths_1ghz.tcl, and sorts the failing endpoints into the plan's classes with speed/path_classes.py.
# PATHS_DB is the database, PATHS_SPEF its extracted wires (empty for a placed database, whose wires are
# estimated) and PATHS_NAME the folder under build/speed/paths. make speed-released-paths runs it on the
# released grade's final database and on its placed one.
PATHS_DB ?= $(SPEED_BUILD)/6_final.odb
PATHS_SPEF ?= $(SPEED_BUILD)/6_final.spef
PATHS_NAME ?= speed

.PHONY: speed-paths speed-released-paths

speed-paths:
	@test -s $(PATHS_DB) || { echo "speed-paths: $(PATHS_DB) is missing"; exit 1; }
	@mkdir -p build/speed/paths/$(PATHS_NAME)
	@for mode in func shift; do \
	    sdc=constraints/vfe_1ghz_$$mode.sdc; out=build/speed/paths/$(PATHS_NAME)/$$mode; \
	    FLOW_INPUT=$(PATHS_DB) PATHS_SPEF=$(PATHS_SPEF) SDC_FILE=$$sdc PATHS_OUTPUT=$$out.json PLATFORM_DIR=$(PLATFORM_DIR) \
	        laypnr -no_splash -threads $(THREADS) -exit speed/paths_1ghz.tcl > $$out.log 2>&1 \
	        || { tail -n 20 $$out.log; echo "speed-paths: $$mode FAILED"; exit 1; }; \
	    python3 speed/path_classes.py $$out.json --stages 3 > $$out.txt || exit 1; \
	    echo "speed-paths: $(PATHS_NAME) $$mode, $$(head -n 1 $$out.txt), in $$out.txt"; done

speed-released-paths:
	@$(MAKE) --no-print-directory speed-paths PATHS_DB=$(METAL_BUILD)/6_final.odb PATHS_SPEF=$(METAL_BUILD)/6_final.spef PATHS_NAME=released_final
	@$(MAKE) --no-print-directory speed-paths PATHS_DB=$(BUILD)/3_3_place.odb PATHS_SPEF= PATHS_NAME=released_placed
