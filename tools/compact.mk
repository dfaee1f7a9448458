# COMPACT OUTLINE: DENSITY
# make compact-density prints the free row area and the cell density of each region, and a density map
# in 10 um bins, of a database of the compact outline (DENSITY_DB, the placed one unless given).
DENSITY_DB ?= $(COMPACT_BUILD)/3_3_place.odb

.PHONY: compact-density
compact-density:
	@test -s $(DENSITY_DB) || { echo "compact-density: $(DENSITY_DB) is missing"; exit 1; }
	@FLOW_INPUT=$(DENSITY_DB) laypnr -no_splash -threads $(THREADS) -exit compact/density_map.tcl 2>&1 | grep '^Rows\|^Density\|^ *[0-9]* '
