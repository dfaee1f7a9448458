# PATHS AT THE GRADE'S CLOCK
# Times a saved database at the slow corner under the constraints in SDC_FILE and writes every setup
# endpoint with less than 100 ps of slack, worst path each, as JSON for speed/path_classes.py. With
# PATHS_SPEF set the database is routed and its extracted wires are read with the tree propagated; without
# it the database is placed and its wires are estimated from placement with ideal clocks.
#   FLOW_INPUT    database
#   PATHS_SPEF    extracted parasitics of a routed database, or empty
#   SDC_FILE      the mode's constraints
#   PATHS_OUTPUT  the JSON file to write
read_db $::env(FLOW_INPUT)
source flow/setup.tcl
set routed [expr {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)
if {$routed} {
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
}
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100 \
  -fields {slew cap fanout} -format json > $::env(PATHS_OUTPUT)
report_worst_slack -max
report_tns
