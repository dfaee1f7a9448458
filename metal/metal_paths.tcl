read_db $::env(FLOW_INPUT)
source flow/setup.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
read_constraints
read_spef [file rootname $::env(FLOW_INPUT)].spef
set reports $::env(FLOW_REPORTS)

# PATHS THROUGH THE SPARES
# The worst setup path at the slow corner and the worst hold path at the fast corner through each
# spare whose inputs left its tie net, for the run record.
set block [ord::get_db_block]
set table [open $reports/metal_spare_paths.txt w]
puts $table [format "%-28s %-20s %10s %10s  %s" spare master setup_ps hold_ps "setup endpoint"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^eco_spare_(doorbell|csr_read_mux)_[0-9]+$} [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm QN]
  }
  set net [$output getNet]
  if {$net eq "NULL" || [string match *_low_* $net] || ![string match metal_net_* [$net getName]]} continue
  set pin [sta::db_to_sta_pin $output]
  set setup [find_timing_paths -through $pin -path_delay max -group_path_count 1 -scenes slow]
  set hold [find_timing_paths -through $pin -path_delay min -group_path_count 1 -scenes fast]
  if {![llength $setup] || ![llength $hold]} {
    error "metal: no timed path through [get_full_name $pin]"
  }
  puts $table [format "%-28s %-20s %10.1f %10.1f  %s" [$inst getName] [[$inst getMaster] getName] \
    [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack] \
    [get_full_name [get_property [lindex $setup 0] endpoint]]]
}
close $table
