read_db $::env(FLOW_INPUT)
source [file dirname [info script]]/setup.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO RESERVE
# The late doorbell change lands in the doorbell engine and adds one CSR read-mux input. Beside
# each, a square of 3% of the standard-cell area is kept free under a soft blockage, which the
# placer clears again below, and a spare-cell cluster is placed at its east side. A hard
# blockage would cover fixed taps and fail the placement check.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCoreAutoPlaceable] && ![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set reserve_side [expr {0.270 * round(sqrt(0.03 * $cell_area) / 0.270)}]

set spare_cells {
  SDFHx1_ASAP7_75t_L 4
  NAND2x1_ASAP7_75t_L 4
  NOR2x1_ASAP7_75t_L 4
  AND2x2_ASAP7_75t_L 4
  OR2x2_ASAP7_75t_L 4
  XOR2x1_ASAP7_75t_L 4
  XNOR2x1_ASAP7_75t_L 4
  AO22x1_ASAP7_75t_L 4
  INVx2_ASAP7_75t_L 4
  BUFx4_ASAP7_75t_L 2
}

# The place of each change is the centre of the unit's cells that share a net with its anchor:
# the queue macros for the doorbell update, the read-data register for the CSR read mux.
proc unit_centre {pattern anchor} {
  set x 0.0
  set y 0.0
  set count 0
  set seen [dict create]
  foreach inst [$::block getInsts] {
    if {![string match $anchor [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        set name [$cell getName]
        if {[dict exists $seen $name] || ![string match $pattern $name] || [[$cell getMaster] isBlock]} continue
        dict set seen $name 1
        set box [$cell getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no placed cells of $pattern share a net with $anchor"
  }
  return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}] $count]
}

# Each spare has its own tie cell, so that repair finds no long constant net to buffer. Spare
# flops stay off dont_touch, which would stop the clock tree builder, and are clocked by
# core_clk so that no register is left unclocked.
proc place_spares {name x y} {
  set clock [[$::block findBTerm core_clk] getNet]
  set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
  set count 0
  dict for {master copies} $::spare_cells {
    for {set i 0} {$i < $copies} {incr i} {
      set at_x [expr {round($x * $::dbu)}]
      set at_y [expr {round(($y + 0.27 * ($count % 8)) * $::dbu)}]
      set spare [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "${name}_$count"]
      set tie [odb::dbInst_create $::block $tie_master "${name}_tie_$count"]
      set low [odb::dbNet_create $::block "${name}_low_$count"]
      [$tie findITerm L] connect $low
      foreach iterm [$spare getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock
        } else {
          $iterm connect $low
        }
      }
      foreach inst [list $spare $tie] {
        $inst setLocation $at_x $at_y
        $inst setPlacementStatus PLACED
        $inst setSourceType USER
      }
      $tie setDoNotTouch 1
      if {![[$spare getMaster] isSequential]} {
        $spare setDoNotTouch 1
      }
      incr count
    }
  }
  return $count
}

# The square stays inside the core and off the macros, moved south of any macro it meets, or east
# of it where the rows south of it are too shallow (the compact outline's FIFOs).
proc reserve_box {x y side} {
  set core [$::block getCoreArea]
  set half [expr {$side / 2.0}]
  set x [expr {min(max($x, [$core xMin] / $::dbu + $half + 2.0), [$core xMax] / $::dbu - $half - 2.0)}]
  set y [expr {min(max($y, [$core yMin] / $::dbu + $half), [$core yMax] / $::dbu - $half)}]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x + $half > [$box xMin] / $::dbu - 2.0 && $x - $half < [$box xMax] / $::dbu + 2.0 &&
        $y + $half > [$box yMin] / $::dbu - 2.0 && $y - $half < [$box yMax] / $::dbu + 2.0} {
      if {[$box yMin] / $::dbu - 2.0 - $side >= [$core yMin] / $::dbu} {
        set y [expr {[$box yMin] / $::dbu - 2.0 - $half}]
      } else {
        set x [expr {[$box xMax] / $::dbu + 2.0 + $half}]
      }
    }
  }
  return [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}

foreach {unit pattern anchor} {
  doorbell *u_doorbell.* *u_doorbell.u_queue*
  csr_read_mux *u_csr.* *u_csr.response_data*
} {
  lassign [unit_centre $pattern $anchor] x y count
  set box [reserve_box $x $y $reserve_side]
  create_blockage -region $box -soft
  lassign $box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2.0}]
  set y [expr {($y1 + $y2) / 2.0}]
  set half [expr {$reserve_side / 2.0}]
  set spares [place_spares "eco_spare_$unit" [expr {$x + $half + 1.0}] [expr {$y - 1.0}]]
  puts [format "ECO reserve beside %s (%d cells): %.1f um square at (%.1f, %.1f), %d spare cells" \
    $unit $count $reserve_side $x $y $spares]
}

global_placement -incremental -timing_driven -routability_driven -skip_io -density 0.60

# ELECTRICAL AND TIMING REPAIR
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALISATION
global_connect
detailed_placement
improve_placement
check_placement

# Legalisation can move a repair buffer that stood in a full channel of the bank band 100 um or more
# away, onto the far side of the band. A design that sets place_repair_again repairs once more from the
# legal places.
if {[info exists place_repair_again] && $place_repair_again} {
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
  check_placement
}

# REPORTS
estimate_parasitics -placement
set reports $::env(FLOW_REPORTS)
set summary [open $reports/3_3_place_summary.txt w]
foreach clock {core_clk fabric_clk} {
  set worst [get_property [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  puts $summary [format "%-10s worst slack %7.1f ps  TNS %9.1f ps  %d failing endpoints" $clock $worst $total $failing]
}

# Free area left in each ECO reserve after legalisation.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  set used 0.0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    set dx [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
    set dy [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + double($dx) * $dy}]
    }
  }
  set area [expr {double([$box dx]) * [$box dy]}]
  puts $summary [format "ECO reserve at (%.1f, %.1f): %.0f um2, %.0f %% free" [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {$area / $dbu / $dbu}] [expr {100.0 * (1.0 - $used / $area)}]]
}
close $summary

report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  > $reports/3_3_place_paths.txt

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
