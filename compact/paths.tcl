read_db $::env(FLOW_INPUT)
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(PATHS_SPEF)
set report $::env(PATHS_OUTPUT)

# WORST PATHS
# The three worst setup paths of the core clock, then the worst from each ready and valid input of
# the south edge, with the cells' places so that the wire between them can be read.
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -path_group core_clk \
  -fields {fanout cap slew input_pin} > $report

foreach port {host_req_valid host_cpl_ready db_notify_ready mbox_out_ready mbox_in_valid} {
  set out [open $report a]
  puts $out "\nFROM $port"
  close $out
  report_checks -path_delay max -from [get_ports $port] -fields {fanout cap slew input_pin} >> $report
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set places [open $report a]
puts $places "\nPLACES OF THE CELLS ON THOSE PATHS"
set seen [dict create]
foreach path [concat [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1 -path_group core_clk] \
                [lmap port {host_req_valid host_cpl_ready db_notify_ready mbox_out_ready mbox_in_valid} {
                  find_timing_paths -path_delay max -from [get_ports $port]}]] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set inst [get_property $pin instance]
    if {$inst eq ""} continue
    set inst_name [get_full_name $inst]
    if {[dict exists $seen $inst_name]} continue
    dict set seen $inst_name 1
    set db_inst [$block findInst $inst_name]
    if {$db_inst eq "NULL"} continue
    set box [$db_inst getBBox]
    puts $places [format "%-60s %-28s (%6.1f, %5.1f)" $inst_name [[$db_inst getMaster] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
close $places
