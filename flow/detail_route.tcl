read_db $::env(FLOW_INPUT)
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M5-M7
set reports $::env(FLOW_REPORTS)

# DETAILED ROUTING
# The kit has no antenna rules. The violations left at the end are listed in the report, and any
# stops the stage.
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [exec cat $reports/5_2_route_drc.rpt]]
}
puts "Detailed routing: $violations violations left"
if {$violations > 0} {
  write_db [file rootname $::env(FLOW_OUTPUT)]_failed.odb
  error "detailed routing left $violations violations, see $reports/5_2_route_drc.rpt"
}

write_db $::env(FLOW_OUTPUT)
