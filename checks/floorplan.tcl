# A DEF needs the kit's LEF views first; a database holds its own.
if {[string match *.def $::env(FLOW_INPUT)]} {
  set lefs $::env(PLATFORM_DIR)/lef
  read_lef $lefs/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $lefs/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_lef $lefs/$macro.lef
  }
  read_def $::env(FLOW_INPUT)
} else {
  read_db $::env(FLOW_INPUT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(FLOW_OUTPUT) w]
set misses 0

proc result {name passed text} {
  global misses report
  if {!$passed} {
    incr misses
  }
  set line [format "%-12s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $text]
  puts $report $line
  puts $line
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc corners {box} {
  if {[llength $box] == 4} {
    return $box
  }
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign [corners $a] ax1 ay1 ax2 ay2
  lassign [corners $b] bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc is_tap {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set row_height 0.27
set halo 2.0
# The FIFOs stand clear of a 15 um port band, or of the band that FLOORPLAN_PORT_BAND gives where a
# derivative cuts it under them.
set port_band 15.0
if {[info exists ::env(FLOORPLAN_PORT_BAND)]} {
  set port_band $::env(FLOORPLAN_PORT_BAND)
}
set channel_limit 14.0

# OUTLINE
foreach {name box} [list die $die core $core] {
  set width [um [$box dx]]
  set height [um [$box dy]]
  set ratio [expr {$height > 0 ? $width / $height : 0}]
  result outline [expr {abs($ratio - 2.0) <= 0.01}] [format "%s %.2f x %.2f um, %.3f : 1, long side south" $name $width $height $ratio]
}

# STARTING UTILISATION
# Cells of the synthesized netlist, with their scan flops, and the macros over the core. Cells that the
# flow adds later carry a source (taps, repair buffers, scan buffers, spares) and are left out.
set start_area 0.0
set macro_area 0.0
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$inst getSourceType] in {NONE NETLIST} && ![is_tap $master] && ![$master isFiller]
            && [$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set start_area [expr {$start_area + $area}]
  } else {
    incr added
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {$core_area > 0 ? 100.0 * ($start_area + $macro_area) / $core_area : 0.0}]
# The released grade starts at 52%. A grade in the same die states its own figure in FLOORPLAN_UTILISATION.
set stated 52.0
if {[info exists ::env(FLOORPLAN_UTILISATION)]} {
  set stated $::env(FLOORPLAN_UTILISATION)
}
result utilisation [expr {abs($utilisation - $stated) <= 1.0}] \
  [format "cells %.1f um2 and macros %.1f um2 over %.1f um2: %.2f %% (%g %% within 1 point); %d cells added later" \
    $start_area $macro_area $core_area $utilisation $stated $added]

# MACROS
set expected {fakeram_256x128 8 fakeram_256x64 7 fakeregfile_64x64 4}
set macros {}
set counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict incr counts [[$inst getMaster] getName]
  }
}
set found [join [lmap {master count} $expected {format "%s %d" $master [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]}] ", "]
result macros [expr {[llength $macros] == 19 && [lsort -stride 2 $counts] eq [lsort -stride 2 $expected]}] $found

set loose {}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || ![overlaps [$inst getBBox] $core]
      || [[$inst getBBox] xMin] < [$core xMin] || [[$inst getBBox] xMax] > [$core xMax]
      || [[$inst getBBox] yMin] < [$core yMin] || [[$inst getBBox] yMax] > [$core yMax]} {
    lappend loose [$inst getName]
  }
}
result fixed [expr {![llength $loose]}] "[llength $loose] macros not fixed inside the core [lrange $loose 0 3]"

# The band stands within a row of the north edge; the FIFOs stand clear of the port band and its halo.
set low_band {}
set low_fifos {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    if {[um [$box yMin]] < [um [$core yMin]] + $port_band + $halo - 1e-3} {
      lappend low_fifos [$inst getName]
    }
  } elseif {[um [$box yMax]] > [um [$core yMax]] - 42.0 - 1e-3} {
    if {[um [$box yMax]] < [um [$core yMax]] - $row_height - 1e-3} {
      lappend low_band [$inst getName]
    }
  }
}
result band [expr {![llength $low_band]}] "[llength $low_band] top macros of the band more than a row below the north edge [lrange $low_band 0 3]"
result fifos [expr {![llength $low_fifos]}] "[llength $low_fifos] FIFOs inside the ${port_band} um port band or its halo [lrange $low_fifos 0 3]"

# KEEP-OUTS
# No cell within the halo of a macro. A channel under 14 um carries routing, and cells only in its clock
# window (see below).
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  set reach [expr {round($halo * $dbu)}]
  lappend keep_outs [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach zone $keep_outs {
    if {[overlaps $box $zone]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result halo [expr {![llength $intruders]}] "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 3]"

# ORIENTATION AND CHANNELS
# A macro's pin edge is the side its signal pins lie on. Each macro must face a partner across a channel:
# the partner overlaps it in height, lies on its pin side, and shows its own pin edge back. A macro with
# no partner must face open rows at least 14 um wide.
proc pin_side {inst} {
  set box [$inst getBBox]
  set left 0
  set right 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr left
    } else {
      incr right
    }
  }
  return [expr {$left > $right ? "west" : "east"}]
}

set facing_misses {}
set channels {}
set channel_macros [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  set side [pin_side $inst]
  set partner ""
  set gap 1e9
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax]} continue
    set distance [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set partner $other
    }
  }
  if {$partner eq "" || [um $gap] > $channel_limit} {
    set room [expr {$side eq "east" ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
    if {[um [expr {min($gap, $room)}]] < $channel_limit} {
      lappend facing_misses "[$inst getName] ($side)"
    }
    continue
  }
  if {[pin_side $partner] eq $side} {
    lappend facing_misses "[$inst getName] ($side)"
    continue
  }
  set other_box [$partner getBBox]
  set x1 [expr {min([$box xMax], [$other_box xMax])}]
  set x2 [expr {max([$box xMin], [$other_box xMin])}]
  set y1 [expr {max([$box yMin], [$other_box yMin])}]
  set y2 [expr {min([$box yMax], [$other_box yMax])}]
  set channel [list [expr {min($x1, $x2)}] $y1 [expr {max($x1, $x2)}] $y2]
  lappend channels $channel
  dict lappend channel_macros $channel [$inst getName] [$partner getName]
}
set channels [lsort -unique $channels]
result facing [expr {![llength $facing_misses]}] "[llength $facing_misses] macros whose pin edge faces no partner [lrange $facing_misses 0 3]"

# CLOCK WINDOWS
# A channel may hold one window row for the clock pins at its closed end. The row lies inside the
# channel and is filled from end to end: a FIXED tap at each end, one or two FIXED BUFx12f drivers and
# fill between. Each driver's output net loads exactly one clock pin of the two macros that face the
# channel. Every other cell in a channel is a miss, and the channel outside its window must be covered
# by hard blockages. Fill may be placed, not fixed: an ECO removes the fill, and the final stage fills
# the row again.
set window_fill {}
foreach flavour {L R SL} {
  lappend window_fill FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Returns the macro clock pin that a window driver loads, or an empty pin and the reason.
proc driven_pin {driver facing} {
  set name [$driver getName]
  set input [$driver findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return [list "" "$name input open"]
  }
  set output [$driver findITerm Y]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  if {$net eq "NULL"} {
    return [list "" "$name output open"]
  }
  if {[llength [$net getBTerms]]} {
    return [list "" "$name drives a port"]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq $name} continue
    if {[$iterm isOutputSignal]} {
      return [list "" "$name shares [$net getName] with [[$iterm getInst] getName]"]
    }
    lappend loads $iterm
  }
  if {[llength $loads] != 1} {
    return [list "" "$name loads [llength $loads] pins"]
  }
  set load [lindex $loads 0]
  set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
  if {![[[$load getInst] getMaster] isBlock] || [[$load getMTerm] getName] ni {clk wclk rclk}
      || [[$load getInst] getName] ni $facing} {
    return [list "" "$name loads $pin, not a clock pin of the facing macros"]
  }
  return [list $pin ""]
}

# Returns the misses of one window row and the pins that its drivers load.
proc window_misses {row cells facing} {
  set name [$row getName]
  set box [$row getBBox]
  set orients [expr {[$row getOrient] eq "R0" ? {R0 MY} : {MX R180}}]
  set misses {}
  set pins {}
  set x [$box xMin]
  set cells [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $cells]
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    set place [$inst getBBox]
    if {[$place xMin] != $x} {
      lappend misses [format "%s %s at %.3f um" $name [expr {[$place xMin] > $x ? "free sites" : "overlap"}] [um $x]]
    }
    set x [expr {max($x, [$place xMax])}]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} && $master ni $::window_fill} {
      lappend misses "$name [$inst getName] [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni $orients} {
      lappend misses "$name [$inst getName] [$inst getOrient] in a [$row getOrient] row"
    }
    set end [expr {$inst eq [lindex $cells 0] || $inst eq [lindex $cells end]}]
    if {$master eq "TAPCELL_ASAP7_75t_L" && $end} continue
    if {$master in $::window_fill && !$end} continue
    if {$master eq "BUFx12f_ASAP7_75t_L" && !$end} {
      lassign [driven_pin $inst $facing] pin reason
      if {$pin eq ""} {
        lappend misses "$name $reason"
      } else {
        lappend pins $pin [$inst getName]
      }
      continue
    }
    lappend misses "$name holds $master [$inst getName][expr {$end ? " at its end" : ""}]"
  }
  if {$x != [$box xMax]} {
    lappend misses [format "%s free sites at %.3f um" $name [um $x]]
  }
  if {[llength $pins] < 2 || [llength $pins] > 4} {
    lappend misses "$name drives [expr {[llength $pins] / 2}] clock pins"
  }
  return [list $misses $pins]
}

set open_channels {}
set window_lines {}
set windows 0
set pin_drivers [dict create]
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set width [um [expr {$x2 - $x1}]]
  if {$width >= $channel_limit} continue
  set area [list $x1 $y1 $x2 $y2]
  set where [format "%.2f um at (%.1f, %.1f)" $width [um $x1] [um $y1]]
  set facing [lsort -unique [dict get $channel_macros $channel]]
  set channel_misses {}

  # Window rows
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {![overlaps $box $area]} continue
    if {[$box xMin] < $x1 || [$box xMax] > $x2 || [$box yMin] < $y1 || [$box yMax] > $y2} {
      lappend channel_misses "row [$row getName] crosses the channel edge"
    } else {
      lappend rows $row
    }
  }
  if {[llength $rows] > 1} {
    lappend channel_misses "[llength $rows] window rows"
  }
  incr windows [llength $rows]

  # Hard blockages over the channel less its window rows, within a row of either end
  set row_reach [expr {round($row_height * $dbu)}]
  set parts {}
  set bottom $y1
  foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows] {
    lappend parts [list $bottom [[$row getBBox] yMin]]
    set bottom [[$row getBBox] yMax]
  }
  lappend parts [list $bottom $y2]
  set covered 1
  foreach part $parts {
    lassign $part low high
    set low_reach [expr {$low == $y1 ? $low + $row_reach : $low}]
    set high_reach [expr {$high == $y2 ? $high - $row_reach : $high}]
    set part_covered 0
    foreach blockage [$block getBlockages] {
      set blocked [$blockage getBBox]
      if {![$blockage isSoft] && [$blocked xMin] <= $x1 && [$blocked xMax] >= $x2 && [$blocked yMin] <= $low_reach && [$blocked yMax] >= $high_reach} {
        set part_covered 1
      }
    }
    if {!$part_covered} {
      set covered 0
      if {[llength $rows]} {
        lappend channel_misses [format "%.2f to %.2f um not blocked" [um $low] [um $high]]
      }
    }
  }

  # Cells: window cells go to their row, all others are strays
  set window_cells [dict create]
  set strays {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || ![overlaps [$inst getBBox] $area]} continue
    set place [$inst getBBox]
    set home ""
    foreach row $rows {
      set box [$row getBBox]
      if {[$place xMin] >= [$box xMin] && [$place xMax] <= [$box xMax] && [$place yMin] == [$box yMin] && [$place yMax] == [$box yMax]} {
        set home $row
      }
    }
    if {$home eq ""} {
      lappend strays [$inst getName]
    } else {
      dict lappend window_cells $home $inst
    }
  }
  if {[llength $rows] && [llength $strays]} {
    lappend channel_misses "[llength $strays] cells outside the window [lrange $strays 0 2]"
  }

  foreach row $rows {
    set cells [expr {[dict exists $window_cells $row] ? [dict get $window_cells $row] : {}}]
    lassign [window_misses $row $cells $facing] row_misses pins
    lappend channel_misses {*}$row_misses
    foreach {pin driver} $pins {
      dict lappend pin_drivers $pin $driver
    }
    lappend window_lines [format "%s in the channel at (%.1f, %.1f): %d cells, drivers %s" [$row getName] [um $x1] [um $y1] \
      [llength $cells] [join [lmap {pin driver} $pins {format "%s -> %s" $driver $pin}] ", "]]
  }

  # A channel without a window keeps the plain rule: one blockage and no cell.
  if {![llength $rows]} {
    if {!$covered || [llength $strays]} {
      set channel_misses [linsert $channel_misses 0 [format "blocked %d cells %d" $covered [llength $strays]]]
    }
    if {[llength $channel_misses]} {
      lappend open_channels "$where [join $channel_misses {; }]"
    }
  } elseif {[llength $channel_misses]} {
    lappend open_channels "$where: [join $channel_misses {; }]"
  }
}
set drivers 0
dict for {pin names} $pin_drivers {
  incr drivers [llength $names]
  if {[llength $names] > 1} {
    lappend open_channels "$pin driven by [llength $names] window drivers [join $names ,]"
  }
}
result channels [expr {[llength $channels] >= 8 && ![llength $open_channels]}] \
  "[llength $channels] channels, $windows clock windows with $drivers drivers, [llength $open_channels] misses [lrange $open_channels 0 2]"
foreach line [concat $window_lines $open_channels] {
  puts $report "             $line"
}

# PINS
# South: the datapath groups in the neighbours' order, each valid, ready, then its buses in ascending bit
# order as the ports are declared, all on M5. West: clocks, resets, AHB-Lite and scan on M4. None north or east.
proc port_bits {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list -1 $port]
    } elseif {[string first "$name\[" $port] == 0} {
      set bit [string range $port [expr {[string length $name] + 1}] end-1]
      if {[string is integer -strict $bit]} {
        lappend bits [list $bit $port]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

set south_order {}
foreach {group fields} {
  host_req_ {valid ready header data be} host_cpl_ {valid ready header data} db_notify_ {valid ready data}
  mbox_out_ {valid ready data} mbox_in_ {valid ready data}
} {
  foreach field $fields {
    lappend south_order {*}[port_bits $group$field]
  }
}
set west_expected {}
foreach name {core_clk core_rst_n fabric_clk fabric_rst_n ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize
  ahb_hready ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp scan_en test_mode scan_in scan_out} {
  lappend west_expected {*}[port_bits $name]
}

set sides [dict create south {} west {} north {} east {}]
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  dict lappend sides $side [list [$bterm getName] $x $y]
  set layer ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  if {($side eq "south" && $layer ne "M5") || ($side eq "west" && $layer ne "M4")} {
    lappend wrong_layer "[$bterm getName] $layer"
  }
}

set south_found [lmap pin [lsort -integer -index 1 [dict get $sides south]] {lindex $pin 0}]
set first_wrong -1
for {set i 0} {$i < max([llength $south_order], [llength $south_found])} {incr i} {
  if {[lindex $south_order $i] ne [lindex $south_found $i]} {
    set first_wrong $i
    break
  }
}
if {$first_wrong < 0} {
  result south 1 "[llength $south_found] pins in the neighbours' order, [lindex $south_found 0] to [lindex $south_found end]"
} else {
  result south 0 [format "%d pins of %d; position %d holds %s where %s belongs" [llength $south_found] [llength $south_order] \
    $first_wrong [lindex $south_found $first_wrong] [lindex $south_order $first_wrong]]
}
set west_found [lmap pin [dict get $sides west] {lindex $pin 0}]
set west_wrong [concat [lmap pin $west_expected {expr {$pin in $west_found ? [continue] : $pin}}] \
  [lmap pin $west_found {expr {$pin in $west_expected ? [continue] : $pin}}]]
result west [expr {[llength $west_expected] > 0 && ![llength $west_wrong]}] \
  "[llength $west_found] pins of [llength $west_expected], [llength $west_wrong] misplaced [lrange $west_wrong 0 3]"
foreach side {north east} {
  set found [dict get $sides $side]
  result $side [expr {![llength $found]}] [string trim "[llength $found] pins [lrange [lmap pin $found {lindex $pin 0}] 0 3]"]
}
result pin_layers [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins off M5 (south) or M4 (west) [lrange $wrong_layer 0 3]"

# SCAN CHAINS
# Each chain is followed from scan_in[i] through the scan inputs to scan_out[i]. Every scan flop sits in
# exactly one chain, a chain keeps to one clock, and none ends on a synchroniser's first stage.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set clock_of_net [dict create]
proc clock_root {net} {
  global clock_of_net
  if {$net eq "NULL"} {
    return none
  }
  set name [$net getName]
  if {[dict exists $clock_of_net $name]} {
    return [dict get $clock_of_net $name]
  }
  set root none
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  set driver [driver_of $net]
  if {$root eq "none" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    }
  }
  dict set clock_of_net $name $root
  return $root
}

# Repair and hold fixing put buffers or inverters into a chain's nets (five in a row seen after the
# tree), so the next scan input is searched through up to 16 of them. Repair also takes the clock
# inverters (CKINVDC) for data.
proc next_scan_input {net {depth 16}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  if {$depth == 0} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [set found [next_scan_input $out [expr {$depth - 1}]]] ne "NULL"} {
      return $found
    }
  }
  return NULL
}

# The scan output may hang on the last flop through buffers or inverters.
proc reaches_port {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Spare flops of the ECO reserve stand outside the chains until an ECO uses them.
set scan_flops [dict create]
set spare_flops 0
# A spare flop counts as a scan flop once a metal change has taken its scan input off its tie cell.
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan_in [[$inst findITerm SI] getNet]
  set tied 0
  if {$scan_in ne "NULL" && [set source [driver_of $scan_in]] ne "NULL"} {
    set tied [string match TIELO* [[[$source getInst] getMaster] getName]]
  }
  if {[$inst getSourceType] eq "USER" && $tied} {
    incr spare_flops
  } else {
    dict set scan_flops [$inst getName] 0
  }
}

set chain_lines {}
set chain_misses {}
set chained 0
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_misses "scan_in\[$index\] missing or open"
    continue
  }
  set net [$port getNet]
  set clocks {}
  set length 0
  set last ""
  while {[set si [next_scan_input $net]] ne "NULL"} {
    set flop [$si getInst]
    if {[dict get $scan_flops [$flop getName]]} {
      lappend chain_misses "chain $index loops at [$flop getName]"
      break
    }
    dict set scan_flops [$flop getName] 1
    lappend clocks [clock_root [[$flop findITerm CLK] getNet]]
    set last $flop
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  incr chained $length
  set clocks [lsort -unique $clocks]
  if {$length == 0 || $net eq "NULL" || ![reaches_port $net "scan_out\[$index\]" 16]} {
    lappend chain_misses "chain $index ($length flops) does not reach scan_out\[$index\]"
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni {core_clk fabric_clk}} {
    lappend chain_misses "chain $index mixes clocks $clocks"
  }
  if {$last ne ""} {
    set plain [string map {\\ {}} [$last getName]]
    set source [driver_of [[$last findITerm D] getNet]]
    set crossing [expr {$source ne "NULL" && [string match SDFH* [[[$source getInst] getMaster] getName]]
      && [clock_root [[[$source getInst] findITerm CLK] getNet]] ne [lindex $clocks 0]}]
    if {$crossing || [regexp {(^|\.)meta(\[\d+\])?(\$|$)} $plain]} {
      lappend chain_misses "chain $index ends on synchroniser first stage $plain"
    }
  }
  lappend chain_lines [format "chain %2d: %s, %d flops" $index [join $clocks /] $length]
}
set unchained [expr {[dict size $scan_flops] - $chained}]
result chains [expr {![llength $chain_misses] && $unchained == 0 && [dict size $scan_flops] > 0}] \
  "16 chains expected, [dict size $scan_flops] scan flops and $spare_flops spares, $unchained outside every chain; [llength $chain_misses] misses [lrange $chain_misses 0 2]"
foreach line $chain_lines {
  puts $report "             $line"
}

set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
result full_scan [expr {$plain_flops == 0}] "$plain_flops plain DFFHQN flops left unswapped"

# Every scan enable pin hangs on scan_en through buffers, or inverters in pairs.
proc enable_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inversions % 2 ? "inverted [$bterm getName]" : [$bterm getName]}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return none
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return none
}
set off_enable 0
set enable_roots [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getSourceType] eq "USER"} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    incr off_enable
    continue
  }
  set name [$net getName]
  if {![dict exists $enable_roots $name]} {
    dict set enable_roots $name [enable_root $net]
  }
  if {[dict get $enable_roots $name] ne "scan_en"} {
    incr off_enable
  }
}
result scan_enable [expr {$off_enable == 0}] "$off_enable scan flops whose SE is not driven from scan_en through buffers or inverter pairs"

# ROUTING LAYERS
# The flow's layer settings, and the supply wires in the database: signals and clocks no higher than M7,
# supply only as M1 and M2 rails and M8 and M9 straps, with via-stack landing pads up to 2 um between.
set layer_settings {}
foreach script [glob -nocomplain [file join [file dirname [info script]] .. flow *.tcl]] {
  set handle [open $script]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
      foreach {option range} $arguments {
        lappend layer_settings "[file tail $script] $option $range"
      }
    }
  }
  close $handle
}
set high_settings [lmap setting $layer_settings {expr {[regexp {M([0-9])$} [lindex $setting 2] -> top] && $top <= 7 ? [continue] : $setting}}]
result layers [expr {[llength $layer_settings] > 0 && ![llength $high_settings]}] \
  "[llength $layer_settings] routing-layer settings, [llength $high_settings] above M7 [lrange $high_settings 0 2]"

set pad_limit [expr {round(2.0 * $dbu)}]
set supply_wrong {}
set strap_layers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      set shape [$wire getWireShapeType]
      if {$layer in {M1 M2} && $shape eq "FOLLOWPIN"} continue
      if {$layer in {M8 M9} && $shape eq "STRIPE"} {
        dict incr strap_layers "[$net getName] $layer"
        continue
      }
      if {[$wire getDX] <= $pad_limit && [$wire getDY] <= $pad_limit} continue
      lappend supply_wrong "[$net getName] $layer $shape"
    }
  }
}
set strap_summary [join [lmap {key count} [lsort -stride 2 $strap_layers] {format "%s %d" $key $count}] ", "]
result supply [expr {![llength $supply_wrong] && [dict exists $strap_layers "VDD M9"] && [dict exists $strap_layers "VSS M9"]}] \
  "[llength $supply_wrong] supply wires off the rails and straps [lrange [lsort -unique $supply_wrong] 0 2]; straps $strap_summary"

# Both nets' M9 straps must cross every macro within its supply stripes.
set uncrossed {}
foreach inst $macros {
  set box [$inst getBBox]
  set crossing {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
        if {[$wire xMin] >= [$box xMin] + 96 && [$wire xMax] <= [$box xMax] - 96 && [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax]} {
          lappend crossing $net_name
        }
      }
    }
  }
  if {[llength [lsort -unique $crossing]] != 2} {
    lappend uncrossed "[$inst getName] ([lsort -unique $crossing])"
  }
}
result straps [expr {![llength $uncrossed]}] "[llength $uncrossed] macros without both a VDD and a VSS M9 strap across [lrange $uncrossed 0 2]"

# VERDICT
if {$misses} {
  puts $report "FLOORPLAN FAIL: $misses misses"
  close $report
  error "floorplan check: $misses misses, see $::env(FLOW_OUTPUT)"
}
puts $report "FLOORPLAN PASS"
close $report
puts "FLOORPLAN PASS"
