read_db $::env(FLOW_INPUT)
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/stage_report.tcl
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M5-M7
set reports $::env(FLOW_REPORTS)

# LAYER ADJUSTMENTS
# No layer is more than a fifth used. Every reserve tried left a track of overflow at a few gcells
# (M2 and M3 under the strap via stacks, M6 on the double-width clock trunks), which moved when
# the cells moved, and the detailed router cleared them all. No reserve is kept, so overflow
# counts the tracks themselves.
set_global_routing_layer_adjustment M2-M7 0.0

# ROUTES WITHOUT OVERFLOW
# The cells in a gcell whose edge is over its tracks are moved a micron past its east side and
# legalised there, and the design is routed anew. Overflow after the last round stops the stage,
# after its congestion map is written.
proc overflow_boxes {report} {
  set boxes {}
  if {[file exists $report]} {
    set pattern {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
    foreach {match x1 y1 x2 y2} [regexp -all -inline $pattern [exec cat $report]] {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  return $boxes
}

proc route_without_overflow {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rounds 5
  for {set round 1} {$round <= $rounds} {incr round} {
    set report $::reports/5_1_congestion_$name.rpt
    file delete $report
    utl::teeStringBegin
    global_route -congestion_report_file $report -verbose
    set log [utl::teeStringEnd]

    # The last column of the final congestion table counts each layer's overflowing edges; the
    # map may still hold an edge of an earlier iteration.
    set overflow 0
    set table [string range $log [string first "Final congestion report" $log] end]
    foreach {line layer total} [regexp -all -inline -line {^(M\d+)\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$} $table] {
      incr overflow $total
    }
    puts "Global routing ($name, round $round): $overflow gcell edges over capacity"
    if {$overflow == 0} {
      return
    }
    set boxes [overflow_boxes $report]
    if {$round == $rounds} {
      error "global routing left overflow on $overflow gcell edges, see $report"
    }
    set moved 0
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$cell xMax] > $x1 * $dbu && [$cell xMin] < $x2 * $dbu && [$cell yMax] > $y1 * $dbu && [$cell yMin] < $y2 * $dbu} {
          $inst setLocation [expr {round(($x2 + 1.0) * $dbu)}] [$cell yMin]
          incr moved
          break
        }
      }
    }
    detailed_placement
    puts "Global routing ($name, round $round): $moved cells moved out of the crowded gcells"
  }
}
route_without_overflow first

# TIMING REPAIR ON GLOBAL ROUTES
# The flow's extracted hold read 2.7 ps better than sign-off's, so hold keeps grt_hold_margin (6 ps
# unless a design's settings say otherwise) in hand here. Hold buffers leave setup at least
# grt_hold_setup_margin (40 ps unless a design's settings say otherwise).
if {![info exists grt_hold_margin]} {
  set grt_hold_margin 6
}
if {![info exists grt_hold_setup_margin]} {
  set grt_hold_setup_margin 40
}
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $grt_hold_margin -setup_margin $grt_hold_setup_margin -max_buffer_percent 40
detailed_placement
check_placement
route_without_overflow final

estimate_parasitics -global_routing
stage_summary 5_1_grt

write_db $::env(FLOW_OUTPUT)
