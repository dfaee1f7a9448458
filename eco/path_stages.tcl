read_db $::env(FLOW_INPUT)
source flow/setup.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
read_constraints
read_spef [file rootname $::env(FLOW_INPUT)].spef
set reports $::env(FLOW_REPORTS)

# PATHS OF THE ECO
# Stage by stage with pin places, for eco/path_table.py: the worst setup paths into the slot count and
# into the queue macros' write data, and the worst hold paths at the fast corner.
proc write_paths {name args} {
  report_checks {*}$args -format json > $::reports/paths_$name.json
}

set reserved [get_pins -quiet {u_doorbell.reserved*/D}]
set write_data [get_pins -quiet {u_doorbell.u_queue*.u_sram.u_macro/wd_in*}]
write_paths reserved -path_delay max -to $reserved -scenes slow
write_paths write_data -path_delay max -to $write_data -scenes slow -group_path_count 3 -endpoint_path_count 1
write_paths hold -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1
