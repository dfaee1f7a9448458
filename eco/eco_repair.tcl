read_db $::env(FLOW_INPUT)
source flow/setup.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

# TIMING OF THE ROUTED ECO
# Repair runs on parasitics extracted from the routed wires, which track the sign-off's within a few ps
# on the frozen design, so that it mends only what is really short.
global_route -start_incremental
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(FLOW_OUTPUT)]_before.spef
read_spef [file rootname $::env(FLOW_OUTPUT)]_before.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 -format full > $reports/eco_repair_before.txt

# Setup first, then hold up to a margin below the 6 ps that the frozen design keeps at the fast corner,
# and only at ends that miss it, so that only the new paths get hold cells.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# Only small local steps: no cone is rebuilt, no cell is taken out and downsizing is barred, though
# a load may still be sized down to unload a critical net (one XOR2 in run signoff_7), and repair
# moves no cell itself, though the legaliser below may move a cell that it resized. Setup is
# repaired up to 40 ps, since the gated doorbell's paths to the queue macros came out near 16 ps on the
# layout of run hold_classes, far below the frozen design's margin.
set local_only {-skip_size_down -skip_buffer_removal -skip_remap -skip_cell_moves -skip_placing_again -skip_vt_swap}
repair_timing -setup -setup_margin 40 -few_cells {*}$local_only

# The paths into the flops that the inserted logic drives are then repaired up to the frozen design's
# margin, about 105 ps in this reading. Every cell outside their fan-in is held, so that the frozen
# paths keep their cells.
set eco_ends {}
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  set driver [[$data getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match eco_* [[$driver getInst] getName]]} {
    lappend eco_ends [sta::db_to_sta_pin $data]
  }
}
set eco_cone [dict create]
foreach cell [get_fanin -to $eco_ends -only_cells -flat] {
  dict set eco_cone [get_full_name $cell] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_cone [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "ECO repair: [llength $eco_ends] flops driven by inserted cells, [dict size $eco_cone] cells in their fan-in"
repair_timing -setup -setup_margin 105 {*}$local_only
foreach inst $held {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin 4 -hold_missed_only {*}$local_only

# Resized and new cells are legalised; every other cell stays locked and then gets its own status back.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [$master getName]} {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst was} $locked {
  $inst setPlacementStatus $was
}
check_placement -verbose

set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "ECO repair: $resized cells resized, $added cells added"

global_route -end_incremental -congestion_report_file $reports/eco_repair_congestion.rpt
detailed_route -output_drc $reports/eco_repair_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/eco_repair_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [exec cat $reports/eco_repair_drc.rpt]]
}
puts "ECO repair routing: $violations violations left"
if {$violations > 0} {
  write_db [file rootname $::env(FLOW_OUTPUT)]_failed.odb
  error "ECO repair routing left $violations violations, see $reports/eco_repair_drc.rpt"
}
write_db $::env(FLOW_OUTPUT)
