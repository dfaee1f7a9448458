read_db $::env(FLOW_INPUT)
source flow/setup.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
set stem [file rootname $::env(FLOW_OUTPUT)]

source $::env(ECO_TAPS)
source $::env(ECO_CELLS)

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc must_find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    error "ECO: no $kind $name in the frozen database"
  }
  return $object
}

# FROZEN CELLS
# Every cell of the frozen database is locked, so that only the inserted cells are placed.
set frozen_cells {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  lappend frozen_cells $inst
}

# Only the new cells are legalised: every frozen cell is locked around the legaliser and then gets its
# own status back, so that macros, taps and the fixed clock drivers of the channel windows stay fixed.
proc legalise_new_cells {} {
  set status {}
  foreach inst $::frozen_cells {
    lappend status [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $::frozen_cells was $status {
    $inst setPlacementStatus $was
  }
}

# The router's view of the frozen wires, so that only the changed nets are routed again.
global_route -start_incremental
remove_fillers

# NETS OF THE INSERTED LOGIC
# An input port bit is the tap that eco/find_taps.py found, an output port bit a new net, and any
# other net of the inserted logic a new net.
set touched [dict create]

proc port_net {port_bit} {
  if {![regexp {^(\w+)(?:\[(\d+)\])?$} $port_bit -> port bit]} {
    return ""
  }
  if {![dict exists $::eco_taps $port]} {
    return ""
  }
  set nets [dict get $::eco_taps $port]
  if {$bit eq ""} {
    set bit 0
  }
  if {$bit >= [llength $nets]} {
    error "ECO: tap $port_bit is out of range"
  }
  return [must_find Net [lindex $nets $bit]]
}

proc eco_net {name} {
  set net_name eco_net_[string map {[ _ ] _} $name]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
  }
  dict set ::touched $net_name 1
  return $net
}

# CELLS
# Flops become scan flops, as in the frozen netlist.
set inserted {}
set inserted_flops {}
foreach cell $eco_cells {
  lassign $cell master_name name connections
  set scan [string match DFFHQN* $master_name]
  if {$scan} {
    set master_name SDFHx1_ASAP7_75t_L
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  # Register names keep the frozen database's form, with the brackets of the RTL's indexes escaped.
  set inst_name [expr {$scan ? [string map {[ \\[ ] \\]} $name] : "eco_[string map {[ _ ] _} $name]"}]
  set inst [odb::dbInst_create $block $master $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: could not create $inst_name"
  }
  foreach {pin net_name} $connections {
    set net [port_net $net_name]
    if {$net eq ""} {
      set net [eco_net $net_name]
    } else {
      dict set touched [$net getName] 1
    }
    [$inst findITerm $pin] connect $net
  }
  lappend inserted $inst
  if {$scan} {
    lappend inserted_flops $inst
  }
}

# REWIRING
# The slot count's logic keeps the ungated doorbell, so that its long adder path starts early; the
# inserted logic corrects its result. The two gates that it shares with the notification logic are
# cloned for it. Every other functional load of the doorbell flop moves to the gated doorbell, and the
# flop's scan successor stays on it.
set doorbell_net [port_net doorbell_n]
set applied_net [eco_net doorbell_applied_n]

proc clone_net {net} {
  set clone [$::block findNet eco_clone_net_[$net getName]]
  if {$clone eq "NULL"} {
    set clone [odb::dbNet_create $::block eco_clone_net_[$net getName]]
  }
  dict set ::touched [$clone getName] 1
  return $clone
}

set shared_names $eco_reserved_shared
foreach name $shared_names {
  set original [must_find Inst $name]
  set clone [odb::dbInst_create $block [$original getMaster] eco_clone_$name]
  foreach iterm [$original getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {[$iterm isOutputSignal] || ($driver ne "NULL" && [lsearch -exact $shared_names [[$driver getInst] getName]] >= 0)} {
      set net [clone_net $net]
    }
    [$clone findITerm [[$iterm getMTerm] getName]] connect $net
  }
  lappend inserted $clone
}
foreach name $eco_reserved_exclusive {
  foreach iterm [[must_find Inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [lsearch -exact $shared_names [[$driver getInst] getName]] >= 0} {
      $iterm disconnect
      $iterm connect [clone_net $net]
      dict set touched [$net getName] 1
    }
  }
}

set keep_ungated [concat $eco_reserved_exclusive [lmap name $shared_names {string cat eco_clone_ $name}]]
set inserted_names [lmap inst $inserted {$inst getName}]
foreach iterm [$doorbell_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [lsearch -exact $inserted_names [$inst getName]] >= 0} continue
  if {[lsearch -exact $keep_ungated [$inst getName]] >= 0} continue
  if {[[$iterm getMTerm] getName] eq "SI"} continue
  $iterm disconnect
  $iterm connect $applied_net
}

# The slot count and the CSR read data take the inserted logic's outputs at their flops' D pins.
proc redirect {flops port} {
  set index 0
  foreach name $flops {
    set iterm [[must_find Inst $name] findITerm D]
    $iterm disconnect
    $iterm connect [eco_net "${port}\[$index\]"]
    incr index
  }
}
redirect $eco_reserved_flops reserved_fixed
redirect $eco_response_flops response_fixed

foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] < 2} {
    error "ECO: net $net_name has no load or no driver"
  }
}

# SCAN
# The new flops join the chain of a neighbouring flop of their unit, ahead of that flop's scan successor.
# A joint between two flops is a path with no logic, so each joint that the change makes gets a buffer,
# as the frozen chains have on their short joints.
set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set joints 0

proc scan_joint {net iterm} {
  set buffer [odb::dbInst_create $::block $::scan_buffer eco_scan_joint_$::joints]
  set output [odb::dbNet_create $::block eco_scan_joint_net_$::joints]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lappend ::inserted $buffer
  incr ::joints
}

# The scan enable tree's nets are held against the resizer (flow/scan_stitch.tcl), which also stops a
# plain connection; a new flop joins its anchor's leaf with the hold lifted for that step alone.
proc connect_held {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc splice {anchor_name flops} {
  set anchor [must_find Inst $anchor_name]
  set scan_enable [[$anchor findITerm SE] getNet]
  set successor ""
  foreach iterm [[[$anchor findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set successor $iterm
    }
  }
  if {$successor eq ""} {
    error "ECO: $anchor_name has no scan successor on its own output"
  }
  set previous [[$anchor findITerm QN] getNet]
  set first 1
  foreach flop $flops {
    connect_held [$flop findITerm SE] $scan_enable
    if {$first} {
      scan_joint $previous [$flop findITerm SI]
      set first 0
    } else {
      [$flop findITerm SI] connect $previous
    }
    set previous [[$flop findITerm QN] getNet]
  }
  $successor disconnect
  scan_joint $previous $successor
}

set doorbell_flops {}
set csr_flops {}
foreach flop $inserted_flops {
  if {[string match u_doorbell.* [$flop getName]]} {
    lappend doorbell_flops $flop
  } else {
    lappend csr_flops $flop
  }
}
splice $eco_doorbell_anchor $doorbell_flops
set csr_flops [lmap name [lsort -dictionary [lmap flop $csr_flops {$flop getName}]] {$block findInst $name}]
splice $eco_csr_anchor $csr_flops

# PLACEMENT
# Each new cell goes to the weighted mean of the pins it connects to, repeated so that chains of new
# cells settle between their ends; the legaliser then moves only the new cells. A tap counts at its
# driver only, and taps from flops that switch early in the cycle count a quarter, so that the index
# check gathers at the row it reads and the doorbell logic it drives rather than at the producer
# index's flops, one of which sits 130 um west.
set early_ports {producer_n doorbell_n doorbell_run_tap reserved_n upper_arming_n lower_write_n
  address_n write_n state_n csr_run_tap}
set early_nets [dict create]
foreach port $early_ports {
  foreach name [dict get $eco_taps $port] {
    dict set early_nets $name 1
  }
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set location [dict create]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $inserted {
    set sum_x 0.0
    set sum_y 0.0
    set weights 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK SE}} continue
      set driver [$net getFirstOutput]
      set others [$net getITerms]
      set weight 1.0
      if {[$iterm isInputSignal] && $driver ne "NULL" && [lsearch -exact $inserted [$driver getInst]] < 0} {
        set others [list $driver]
        if {[dict exists $early_nets [$net getName]]} {
          set weight 0.25
        }
      }
      foreach other $others {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $location [$other_inst getName]]} {
          lassign [dict get $location [$other_inst getName]] x y
        } elseif {[lsearch -exact $inserted $other_inst] >= 0} {
          continue
        } else {
          lassign [centre $other] x y
        }
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set weights [expr {$weights + $weight}]
      }
    }
    if {$weights == 0} continue
    dict set location [$inst getName] [list [expr {$sum_x / $weights}] [expr {$sum_y / $weights}]]
  }
}
foreach inst $inserted {
  lassign [dict get $location [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

legalise_new_cells

# CLOCKS OF THE NEW FLOPS
# A new flop takes a leaf of the ungated core_clk tree whose arrival at both corners lies within
# clock_window of the frozen flops that it exchanges data with, the nearest such leaf that stays within
# the largest sink count that the tree builder gave a leaf. The nearest leaf alone gave five counter
# flops a branch that arrives 70 ps early, which set the clock skew and the worst hold path.
estimate_parasitics -placement
set clock_window 8.0

proc partner_clock {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set inst [$iterm getInst]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $inst in $::inserted_flops} {
    return ""
  }
  return [sta::db_to_sta_pin [$inst findITerm CLK]]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set leaves {}
set leaf_limit 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set slow {}
  set fast {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [sta::db_to_sta_pin $iterm]
    lappend slow [get_property $pin arrival_max_rise]
    lappend fast [get_property $pin arrival_min_rise]
  }
  lappend leaves [list $net {*}[centre [$driver getInst]] [median $slow] [median $fast] [llength $slow]]
  set leaf_limit [expr {max($leaf_limit, [llength $slow])}]
}
if {[llength $leaves] == 0} {
  error "ECO: no leaf of the core_clk tree found"
}

foreach flop $inserted_flops {
  set partners {}
  foreach pin [get_fanin -to [sta::db_to_sta_pin [$flop findITerm D]] -startpoints_only -flat] {
    lappend partners {*}[partner_clock $pin]
  }
  foreach pin [get_fanout -from [sta::db_to_sta_pin [$flop findITerm QN]] -endpoints_only -flat] {
    lappend partners {*}[partner_clock $pin]
  }
  set partners [lsort -unique $partners]
  if {[llength $partners] == 0} {
    error "ECO: [$flop getName] exchanges data with no frozen flop"
  }
  set target_slow [median [lmap pin $partners {get_property $pin arrival_max_rise}]]
  set target_fast [median [lmap pin $partners {get_property $pin arrival_min_rise}]]

  lassign [centre $flop] x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y slow fast sinks
    if {abs($slow - $target_slow) > $clock_window || abs($fast - $target_fast) > $clock_window} continue
    if {$sinks >= $leaf_limit} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no leaf within $clock_window ps of the clock of [$flop getName]'s partners"
  }
  lassign $best net leaf_x leaf_y slow fast sinks
  set index [lsearch -exact $leaves $best]
  set leaves [lreplace $leaves $index $index [list $net $leaf_x $leaf_y $slow $fast [expr {$sinks + 1}]]]
  set clock [$flop findITerm CLK]
  if {[$clock getNet] ne $net} {
    $clock disconnect
    $clock connect $net
  }
  puts [format "ECO: %s clocked from %s, %.1f um from its driver, %.1f and %.1f ps against %.1f and %.1f ps of %d partners" \
    [$flop getName] [$net getName] [expr {$best_distance / double($dbu)}] $slow $fast $target_slow $target_fast [llength $partners]]
}

# SPARE CELLS
# A new cell that has a free spare of its master within reach takes the spare's place in the netlist;
# the spare's tie cell goes.
set spare_reach [um 25.0]
set used_spares {}
proc cell_function {master} {
  regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [$master getName] {} function
  return $function
}
foreach inst $inserted {
  if {[[$inst getMaster] isSequential] || [string match eco_clone_* [$inst getName]]} continue
  set box [$inst getBBox]
  set best ""
  set best_distance $spare_reach
  foreach spare [$block getInsts] {
    if {![string match eco_spare_* [$spare getName]] || [string match *_tie_* [$spare getName]]} continue
    if {[cell_function [$spare getMaster]] ne [cell_function [$inst getMaster]]} continue
    if {[lsearch -exact $used_spares [$spare getName]] >= 0} continue
    set spare_box [$spare getBBox]
    set distance [expr {abs([$spare_box xMin] - [$box xMin]) + abs([$spare_box yMin] - [$box yMin])}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} continue
  $best setDoNotTouch 0
  set tie_net ""
  foreach iterm [$best getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
      set tie_net [$iterm getNet]
    }
    $iterm disconnect
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $iterm disconnect
    [$best findITerm [[$iterm getMTerm] getName]] connect $net
  }
  puts "ECO: [$inst getName] uses spare [$best getName]"
  lappend used_spares [$best getName]
  set index [lsearch -exact $inserted $inst]
  set inserted [lreplace $inserted $index $index $best]
  odb::dbInst_destroy $inst
  if {$tie_net ne ""} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if {[string match *_tie_* [$tie getName]]} {
        $tie setDoNotTouch 0
        set index [lsearch -exact $frozen_cells $tie]
        set frozen_cells [lreplace $frozen_cells $index $index]
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $tie_net
  }
}
global_connect

# ELECTRICAL REPAIR
# The gated doorbell drives what the doorbell flop drove, so its net gets buffers where it needs them.
estimate_parasitics -placement
repair_design
legalise_new_cells
check_placement -verbose

puts "ECO: [llength $inserted] cells inserted, [llength $inserted_flops] of them flops"
write_db ${stem}_placed.odb

# ROUTING
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -through [get_nets eco_net_doorbell_applied_n] -digits 1 -format full > $reports/eco_paths.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [exec cat $reports/eco_route_drc.rpt]]
}
puts "ECO detailed routing: $violations violations left"
if {$violations > 0} {
  write_db ${stem}_failed.odb
  error "ECO routing left $violations violations, see $reports/eco_route_drc.rpt"
}
write_db $::env(FLOW_OUTPUT)
