# COMPACT OUTLINE: DENSITY
# make compact-density prints the free row area and the cell density of each region, and a density map
# in 10 um bins, of a database of the compact outline (DENSITY_DB, the placed one unless given).
DENSITY_DB ?= $(COMPACT_BUILD)/3_3_place.odb

.PHONY: compact-density
compact-density:
	@test -s $(DENSITY_DB) || { echo "compact-density: $(DENSITY_DB) is missing"; exit 1; }
	@FLOW_INPUT=$(DENSITY_DB) laypnr -no_splash -threads $(THREADS) -exit compact/density_map.tcl 2>&1 | grep '^Rows\|^Density\|^ *[0-9]* '

# COMPACT OUTLINE: PATHS
# make compact-paths writes the worst setup paths of the final layout at the slow corner, and the worst
# from each ready and valid input, with the places of their cells, to build/vfe_compact/reports.
.PHONY: compact-paths
compact-paths:
	@test -s $(COMPACT_BUILD)/6_final.spef || { echo "compact-paths: $(COMPACT_BUILD)/6_final.spef is missing"; exit 1; }
	@FLOW_INPUT=$(COMPACT_BUILD)/6_final.odb PATHS_SPEF=$(COMPACT_BUILD)/6_final.spef SDC_FILE=$(FUNC_SDC) \
	    PATHS_OUTPUT=$(COMPACT_BUILD)/reports/compact_paths.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	    laypnr -no_splash -threads $(THREADS) -exit compact/paths.tcl > $(COMPACT_BUILD)/logs/compact_paths.log 2>&1 \
	    || { tail -n 20 $(COMPACT_BUILD)/logs/compact_paths.log; echo "compact-paths: FAILED"; exit 1; }
	@grep -A3 '^Startpoint\|slack' $(COMPACT_BUILD)/reports/compact_paths.txt | grep 'Startpoint\|Endpoint\|slack'
