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

source $::env(METAL_TAPS)

proc tap {key} {
  set net [$::block findNet [dict get $::metal_taps $key]]
  if {$net eq "NULL"} {
    error "metal: no net [dict get $::metal_taps $key] ($key) in the ECO database"
  }
  return $net
}

proc must_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no instance $name in the ECO database"
  }
  return $inst
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# BASE LAYERS
# Every cell's master, place and orientation before the change, compared again at the end.
proc cell_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $record
}
set cells_before [cell_record]

# FREE SPARES
# A spare is free while every input but its clock sits on the net of its own tie cell. Each change
# takes the free spare of its function in its cluster that lies nearest to the pins it joins.
proc cell_function {master} {
  regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [$master getName] {} function
  return $function
}

proc is_free {spare} {
  foreach iterm [$spare getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *_tie_* [[$driver getInst] getName]]} {
      return 0
    }
  }
  return 1
}

set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^eco_spare_(doorbell|csr_read_mux)_[0-9]+$} [$inst getName] -> cluster]} continue
  if {[is_free $inst]} {
    dict lappend free_spares "$cluster [cell_function [$inst getMaster]]" $inst
  }
}
foreach key [lsort [dict keys $free_spares]] {
  puts "metal: free spares $key: [llength [dict get $free_spares $key]]"
}

# Centre of a list of nets' pins, without clock and supply nets.
proc pins_centre {nets} {
  set x 0
  set y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [centre [[$iterm getInst] getBBox]] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The nearest free spare of FUNCTION in CLUSTER to POINT, among those that ACCEPT (a command given the
# spare, true or false) takes.
proc take_spare {cluster function point {accept ""}} {
  set key "$cluster $function"
  if {![dict exists $::free_spares $key] || [llength [dict get $::free_spares $key]] == 0} {
    error "metal: no free $function spare left in the $cluster cluster"
  }
  lassign $point x y
  set best ""
  set best_distance 0
  foreach spare [dict get $::free_spares $key] {
    if {$accept ne "" && ![{*}$accept $spare]} continue
    lassign [centre [$spare getBBox]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: no free $function spare in the $cluster cluster meets $accept"
  }
  set spares [dict get $::free_spares $key]
  set index [lsearch -exact $spares $best]
  dict set ::free_spares $key [lreplace $spares $index $index]
  return $best
}

# An inverter of the CSR cluster, or where the ECO has taken them all, a NAND2 with both inputs on the
# same net.
proc use_inverter {point role input output} {
  if {[llength [dict get $::free_spares "csr_read_mux INV"]]} {
    use_spare [take_spare csr_read_mux INV $point] $role [list A $input Y $output]
  } else {
    use_spare [take_spare csr_read_mux NAND2 $point] "$role (NAND2)" [list A $input B $input Y $output]
  }
}

# CONNECTIONS
# Every net whose pins change is recorded, so that its wires are removed and routed again.
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "metal: net $name exists already"
  }
  touch $net
  return $net
}

# The scan enable tree's nets are held against the resizer (flow/scan_stitch.tcl), which also stops a
# plain connection; a pin joins or leaves one with the hold lifted for that step alone.
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}

# Connects a spare's pins as PINS gives them (pin, net) and reports where it stands.
set used_spares {}
proc use_spare {spare role pins} {
  $spare setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal: [$spare getName] has no pin $pin"
    }
    reconnect $iterm $net
  }
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match *_low_* [[$iterm getNet] getName]]} {
      error "metal: [$spare getName] still has input [[$iterm getMTerm] getName] on its tie net"
    }
  }
  lassign [$spare getLocation] x y
  puts [format "metal: %-30s %-22s %s at (%.2f, %.2f)" $role [[$spare getMaster] getName] [$spare getName] \
    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  lappend ::used_spares $spare
}

proc driver_point {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "metal: net [$net getName] has no driver"
  }
  return [centre [[$driver getInst] getBBox]]
}

# The router's view of the held wires, so that only the changed nets are routed again.
global_route -start_incremental

# TAPS
set strobe [tap strobe]
set write_bit [tap write_bit]
set low_zero [tap low_zero]
set high_zero [tap high_zero]
set read_next [tap read_next]
set doorbell_n [tap doorbell_n]
set applied_n [tap applied_n]
set run [tap run]
set read_flop [must_find_inst [dict get $metal_taps read_flop]]

# SCAN
# The flop joins the chain in front of the nearest scan flop on its own clock leaf, whose scan input
# it takes over, so that shift sees no skew across the new link. Where the nearest spare's leaf clocks no
# scan flop, a spare on such a leaf is taken, and where no spare is, the nearest scan flop on any leaf of
# the core clock's tree (the sign-off times the new link's hold in the shift mode).
proc scan_candidates {flop} {
  set leaf [[$flop findITerm CLK] getNet]
  if {$::link_any_leaf} {
    set found {}
    foreach inst [$::block getInsts] {
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
      if {[string match clknet_leaf_*_core_clk [[$clock getNet] getName]]} {
        lappend found $inst
      }
    }
    return $found
  }
  return [lmap iterm [$leaf getITerms] {$iterm getInst}]
}

set link_any_leaf 0
proc scan_link {flop} {
  lassign [centre [$flop getBBox]] flop_x flop_y
  set link ""
  set link_distance 0
  foreach inst [scan_candidates $flop] {
    if {$inst eq $flop || [string match eco_spare_* [$inst getName]]} continue
    set scan_in [$inst findITerm SI]
    set scan_enable [$inst findITerm SE]
    if {$scan_in eq "NULL" || $scan_enable eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_enable getNet] eq "NULL"} continue
    if {[string match *_low_* [[$scan_in getNet] getName]]} continue
    lassign [centre [$inst getBBox]] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$link eq "" || $distance < $link_distance} {
      set link $inst
      set link_distance $distance
    }
  }
  return [list $link $link_distance]
}

proc has_scan_link {flop} {
  return [expr {[lindex [scan_link $flop] 0] ne ""}]
}

# CHECK-DISABLE REGISTER
# A spare scan flop of the CSR cluster, on the clock leaf that the tree gave it. Its enable is the
# CTRL clock gate's, which also opens during reset, when the loaded value (reset low, write data
# bit 1) is 0.
set flop_point [pins_centre [list $strobe $write_bit $read_next]]
if {[catch {take_spare csr_read_mux SDFH $flop_point has_scan_link} flop]} {
  puts "metal: no free spare flop shares a clock leaf with a scan flop; the link may take another leaf"
  set link_any_leaf 1
  set flop [take_spare csr_read_mux SDFH $flop_point]
}
lassign [centre [$flop getBBox]] flop_x flop_y
set disable_n [new_net metal_net_check_disable_n]
set disable [new_net metal_net_check_disable]
set strobe_n [new_net metal_net_ctrl_strobe_n]
set disable_next [new_net metal_net_check_disable_next]

set clock_net [[$flop findITerm CLK] getNet]
lassign [scan_link $flop] link link_distance
if {$link eq ""} {
  error "metal: no scan flop to link [$flop getName] into a chain"
}
set chain_in [[$link findITerm SI] getNet]
set scan_enable [[$link findITerm SE] getNet]
puts [format "metal: scan link %s joins the chain ahead of %s, %.1f um away, on %s (the link's leaf %s)" [$flop getName] \
  [$link getName] [expr {$link_distance / double($dbu)}] [$clock_net getName] [[[$link findITerm CLK] getNet] getName]]
use_spare $flop "check-disable register" [list D $disable_next SE $scan_enable SI $chain_in QN $disable_n]
reconnect [$link findITerm SI] $disable_n

set point [list $flop_x $flop_y]
use_inverter $point "register output" $disable_n $disable
use_inverter [driver_point $strobe] "CTRL strobe inverted" $strobe $strobe_n
use_spare [take_spare csr_read_mux AO22 $point] "register load" \
  [list A1 $strobe A2 $write_bit B1 $strobe_n B2 $disable Y $disable_next]

# CTRL READ
# Bit 1 of the response is ORed with the bit when the transfer's address is 0x0000. The AO22 takes the
# response's old next value on both pins of its second term.
set ctrl_read [new_net metal_net_ctrl_read]
set read_fixed [new_net metal_net_response_fixed_1]
# Each half of the decode is a net of the ECO that is 1 when its eight address bits are 0, or, where
# synthesis left none, one that is 0 then (metal/metal_taps.py). Two true halves meet in an AND2 and two
# inverted ones in a NOR2. A true half y and an inverted half x_n meet as (x_n XOR y) AND y, which is
# (NOT x_n) AND y, which keeps the cluster's few inverters for the register.
set low_inverted [dict get $metal_taps low_inverted]
set high_inverted [dict get $metal_taps high_inverted]
set decode_point [pins_centre [list $low_zero $high_zero]]
if {!$low_inverted && !$high_inverted} {
  use_spare [take_spare csr_read_mux AND2 $decode_point] "CTRL address decode" \
    [list A $low_zero B $high_zero Y $ctrl_read]
} elseif {$low_inverted && $high_inverted} {
  use_spare [take_spare csr_read_mux NOR2 $decode_point] "CTRL address decode" \
    [list A $low_zero B $high_zero Y $ctrl_read]
} else {
  if {$low_inverted} {
    set inverted $low_zero
    set true_half $high_zero
  } else {
    set inverted $high_zero
    set true_half $low_zero
  }
  set differ [new_net metal_net_ctrl_decode_differ]
  use_spare [take_spare csr_read_mux XOR2 $decode_point] "CTRL address decode, halves differ" \
    [list A $inverted B $true_half Y $differ]
  use_spare [take_spare csr_read_mux AND2 $decode_point] "CTRL address decode" \
    [list A $differ B $true_half Y $ctrl_read]
}
use_spare [take_spare csr_read_mux AO22 [centre [$read_flop getBBox]]] "CTRL read, bit 1" \
  [list A1 $disable A2 $ctrl_read B1 $read_next B2 $read_next Y $read_fixed]
reconnect [$read_flop findITerm D] $read_fixed

# INDEX CHECK
# The gated doorbell stays low for a set bit: applied_n AND (doorbell_n OR disable_n). The bit
# reaches the doorbell cluster, 190 um east, through a spare buffer.
set disable_far [new_net metal_net_check_disable_n_far]
use_spare [take_spare csr_read_mux BUF [list [expr {$flop_x + [um 190.0]}] $flop_y]] "register output, east" \
  [list A $disable_n Y $disable_far]

set keep_n [new_net metal_net_check_keep_n]
set applied_fixed [new_net metal_net_doorbell_applied_n]
set run_fixed [new_net metal_net_doorbell_run_checked]
set applied_point [driver_point $applied_n]
use_spare [take_spare doorbell OR2 $applied_point] "check kept" [list A $doorbell_n B $disable_far Y $keep_n]

# The gated doorbell's most critical AND2 load sits on the queue rows' write data, whose other input
# has far more slack. Since (applied_n AND keep_n) AND other equals applied_n AND (other AND keep_n),
# that input is gated instead, and the critical pin stays on the ECO's net. The other loads take the
# gated net. A load of another kind with less slack (an inverter read 140.7 ps against the AND2's
# 173.3 in one respun trial) takes the gated net with the rest.
read_spef [file rootname $::env(FLOW_INPUT)].spef
set critical ""
set critical_slack 0
set applied_loads {}
foreach iterm [$applied_n getITerms] {
  if {![$iterm isInputSignal]} continue
  lappend applied_loads $iterm
  set paths [find_timing_paths -through [sta::db_to_sta_pin $iterm] -path_delay max -group_path_count 1 -scenes slow]
  if {![llength $paths]} continue
  set slack [get_property [lindex $paths 0] slack]
  puts [format "metal: gated doorbell load %s/%s, setup slack %.1f ps" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $slack]
  if {![string match AND2x* [[[$iterm getInst] getMaster] getName]]} continue
  if {$critical eq "" || $slack < $critical_slack} {
    set critical $iterm
    set critical_slack $slack
  }
}
if {$critical eq ""} {
  error "metal: the gated doorbell has no AND2 load"
}
set critical_inst [$critical getInst]
set sibling [$critical_inst findITerm [expr {[[$critical getMTerm] getName] eq "A" ? "B" : "A"}]]
set sibling_fixed [new_net metal_net_doorbell_write_gate]
use_spare [take_spare doorbell AND2 [centre [$critical_inst getBBox]]] "gated doorbell, write data" \
  [list A [$sibling getNet] B $keep_n Y $sibling_fixed]
reconnect $sibling $sibling_fixed
use_spare [take_spare doorbell AND2 $applied_point] "gated doorbell" [list A $applied_n B $keep_n Y $applied_fixed]
foreach iterm $applied_loads {
  if {$iterm ne $critical} {
    reconnect $iterm $applied_fixed
  }
}

set run_loads {}
foreach load [dict get $metal_taps run_loads] {
  lassign $load name pin
  set iterm [[must_find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] ne $run} {
    error "metal: $name/$pin is not a load of [$run getName]"
  }
  lappend run_loads $iterm
}
use_spare [take_spare doorbell AND2 [centre [[[lindex $run_loads 0] getInst] getBBox]]] "drops counted" \
  [list A $run B $disable_far Y $run_fixed]
foreach iterm $run_loads {
  reconnect $iterm $run_fixed
}

# NO CELL CHANGES
set cells_after [cell_record]
if {$cells_after ne $cells_before} {
  error "metal: a cell was added, removed, moved or resized"
}
foreach key [lsort [dict keys $free_spares]] {
  puts "metal: spares left $key: [llength [dict get $free_spares $key]]"
}

# ROUTING
# Each touched net loses its wires, the spares' tie nets among them, and is routed again.
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal: [dict size $touched] nets touched, [llength $used_spares] spares used"
global_route -end_incremental -congestion_report_file $reports/metal_congestion.rpt
detailed_route -output_drc $reports/metal_route_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/metal_route_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [exec cat $reports/metal_route_drc.rpt]]
}
puts "metal detailed routing: $violations violations left"
if {$violations > 0} {
  write_db ${stem}_failed.odb
  error "metal routing left $violations violations, see $reports/metal_route_drc.rpt"
}
if {[cell_record] ne $cells_before} {
  error "metal: routing added, removed, moved or resized a cell"
}
write_db $::env(FLOW_OUTPUT)
