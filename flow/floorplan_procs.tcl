set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# START AREA
# Cell area counts every plain flop at the size of its scan twin, which replaces it after the
# floorplan.
proc start_area {} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$::block getInsts] {
    lassign [master_size $inst] width height
    set area [expr {$width * $height}]
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size flavour]} {
      set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
      set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
  return [list $cell_area $macro_area]
}

# OUTLINE
# Outlines are 2:1, so the die margin is twice as wide on the west and east sides.
proc initialize_outline {core_rows} {
  set ::core_height [expr {$core_rows * $::row_height}]
  set ::core_width [expr {2.0 * $::core_height}]
  set margin 1.080
  set ::die_width [expr {$::core_width + 4.0 * $margin}]
  set ::die_height [expr {$::core_height + 2.0 * $margin}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $::die_width $::die_height] \
    -core_area [list [expr {2.0 * $margin}] $margin [expr {2.0 * $margin + $::core_width}] [expr {$margin + $::core_height}]]
}

proc read_core {} {
  set core [$::block getCoreArea]
  set ::core_left [um [$core xMin]]
  set ::core_bottom [um [$core yMin]]
  set ::core_right [um [$core xMax]]
  set ::core_top [um [$core yMax]]
}

# The core of a fixed row count, with the count that the target utilisation would derive from this
# netlist printed beside it.
proc outline {target_utilisation core_rows} {
  lassign [start_area] cell_area macro_area
  set derived_rows [expr {round(sqrt(($cell_area + $macro_area) / $target_utilisation / 2.0) / $::row_height)}]
  puts "Floorplan: $core_rows rows fixed, $derived_rows derived from this netlist"
  initialize_outline $core_rows
  source $::platform/openRoad/make_tracks.tcl
  read_core
  puts [format "Floorplan: cells %.1f um2 with scan flops, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilisation %.1f %%" \
    $cell_area $macro_area $::core_width $::core_height $::die_width $::die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($::core_width * $::core_height)}]]
}

# MACRO QUERIES
proc macro_index {name stem} {
  set name [string map {\\ {}} $name]
  if {[regexp "${stem}\\\[(\\d+)\\\]" $name -> index] || [regexp "${stem}_?(\\d+)" $name -> index]} {
    return $index
  }
  if {[regexp {\[(\d+)\]} $name -> index]} {
    return $index
  }
  return 0
}

proc find_macros {master stem count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*${stem}*" [$inst getName]]} {
      lappend found [list [macro_index [$inst getName] $stem] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master instances matching *${stem}*, found [llength $found]"
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc find_block_macros {} {
  set ::desc [find_macros fakeram_256x64 u_desc 1]
  set ::attr_wr [find_macros fakeram_256x64 u_attr_wr 1]
  set ::attr_w1c [find_macros fakeram_256x64 u_attr_w1c 1]
  set ::banks [find_macros fakeram_256x128 u_bank 8]
  set ::queues [find_macros fakeram_256x64 u_queue 4]
  set ::mbox_out [find_macros fakeregfile_64x64 u_mbox_out 2]
  set ::mbox_in [find_macros fakeregfile_64x64 u_mbox_in 2]
}

# Pins of every macro sit on its west edge, so the west macro of a pair is mirrored (MY)
# and both pin edges face the channel between them. Macros stand on row edges, which keeps
# the band inside the core, up to one row below its north edge.
proc place_column {insts x top orient} {
  set y $top
  foreach inst $insts {
    set y [expr {$y - [lindex [master_size $inst] 1]}]
    set y [expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
  return $y
}

# A facing pair of columns from x with the channel between them, flush with the north edge of the
# core. Returns the channel's box and the lower of the two columns' bottoms.
proc place_pair {west east x channel} {
  set width [lindex [master_size [lindex $west 0]] 0]
  set west_bottom [place_column $west $x $::core_top MY]
  set channel_left [expr {$x + $width}]
  set channel_right [expr {$channel_left + $channel}]
  set east_bottom [place_column $east $channel_right $::core_top R0]
  return [list [list $channel_left [expr {max($west_bottom, $east_bottom)}] $channel_right $::core_top] \
    [expr {min($west_bottom, $east_bottom)}]]
}

# SOUTH PINS
# Neighbours' order, left to right; each bus in ascending bit order as declared.
set south_groups {
  host_req_  {valid ready header data be}
  host_cpl_  {valid ready header data}
  db_notify_ {valid ready data}
  mbox_out_  {valid ready data}
  mbox_in_   {valid ready data}
}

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
  set names {}
  foreach entry [lsort -integer -index 0 $bits] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# The pins spread over the die's width at a whole number of M5 tracks, with a gap between groups.
# Returns each group's first and last pin position.
proc place_south_pins {} {
  set south_pins {}
  set group_members {}
  dict for {group fields} $::south_groups {
    set members {}
    foreach field $fields {
      set bits [port_bits $group$field]
      if {[llength $bits] == 0} {
        error "no port $group$field"
      }
      lappend members {*}$bits
    }
    dict set group_members $group $members
    lappend south_pins {*}$members
  }

  set m5_pitch 0.048
  set m5_offset 0.012
  set edge_clearance 4.0
  set group_gap [expr {42 * $m5_pitch}]
  set gap_total [expr {([dict size $::south_groups] - 1) * $group_gap}]
  set south_tracks [expr {int(floor(($::die_width - 2.0 * $edge_clearance - $gap_total) / ([llength $south_pins] - 1) / $m5_pitch))}]
  set south_pitch [expr {$south_tracks * $m5_pitch}]
  set south_span [expr {([llength $south_pins] - 1) * $south_pitch + $gap_total}]
  set x [expr {$m5_offset + round(($::die_width - $south_span) / 2.0 / $m5_pitch) * $m5_pitch}]

  set group_spans {}
  dict for {group members} $group_members {
    set left $x
    foreach pin $members {
      place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
      set right $x
      set x [expr {$x + $south_pitch}]
    }
    dict set group_spans $group [list $left $right]
    set x [expr {$right + $group_gap}]
  }
  puts [format "South pins: %d on M5, %.3f um apart" [llength $south_pins] $south_pitch]
  set ::south_count [llength $south_pins]
  return $group_spans
}

# WEST PINS
# North to south between the two heights: clocks, resets, AHB-Lite, scan.
set west_names {
  core_clk core_rst_n fabric_clk fabric_rst_n
  ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp
  scan_en test_mode scan_in scan_out
}

proc place_west_pins {west_top west_bottom} {
  set west_pins {}
  foreach name $::west_names {
    set bits [port_bits $name]
    if {[llength $bits] == 0} {
      error "no port $name"
    }
    lappend west_pins {*}$bits
  }

  set placed [expr {$::south_count + [llength $west_pins]}]
  if {$placed != [llength [$::block getBTerms]]} {
    error "$placed pins placed, the netlist has [llength [$::block getBTerms]] ports"
  }

  set m4_pitch 0.048
  set m4_offset 0.012
  set west_tracks [expr {int(floor(($west_top - $west_bottom) / ([llength $west_pins] - 1) / $m4_pitch))}]
  set west_pitch [expr {$west_tracks * $m4_pitch}]
  set y [expr {$m4_offset + floor(($west_top - $m4_offset) / $m4_pitch) * $m4_pitch}]
  foreach pin $west_pins {
    place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y - $west_pitch}]
  }
  puts [format "West pins: %d on M4, %.3f um apart" [llength $west_pins] $west_pitch]
}

# POWER STRAPS
# The M9 straps come in VDD/VSS pairs of 2 um straps 1.2 um apart, at first_pair plus a whole
# number of strap_pitch.
set strap_width 2.0
set strap_spacing 1.2
set strap_pair [expr {2.0 * $strap_width + $strap_spacing}]

# Rail ends beside the macros are fed from one strap only, so the drop grows with the square of the
# pitch; at 21.72 um it reached 2.8% before the clock tree, and 15.8 um keeps it near half the limit.
# The pitch is the largest below that which divides the macro pair pitch, so every macro of the band
# has a whole pair over it at the same place.
proc strap_grid {pair_pitch} {
  set ir_pitch_limit 15.8
  set ::strap_pitch [expr {$pair_pitch / ceil($pair_pitch / $ir_pitch_limit)}]
  set ::first_pair [expr {$::core_left + 3.6}]
  set ::strap_offset [expr {$::first_pair - $::core_left + $::strap_width / 2.0}]
  puts [format "M9 straps: %.1f um pairs at %.3f um pitch" $::strap_pair $::strap_pitch]
}

proc strap_midpoint {x} {
  set centre [expr {$::first_pair + $::strap_pair / 2.0}]
  set k [expr {round(($x - $centre) / $::strap_pitch - 0.5)}]
  return [expr {$centre + ($k + 0.5) * $::strap_pitch}]
}

# The supply stripes end 0.1 um inside the macro's edges.
proc check_strap_pair {name x width} {
  set low 0.15
  set k [expr {round(($x + $width / 2.0 - $::first_pair - $::strap_pair / 2.0) / $::strap_pitch)}]
  set left [expr {$::first_pair + $k * $::strap_pitch}]
  if {$left < $x + $low || $left + $::strap_pair > $x + $width - $low} {
    error [format "no whole strap pair crosses %s at x %.3f um" $name $x]
  }
}

# MAILBOX FIFOS
# A facing pair on the rows from bottom, each FIFO with a whole strap pair across it. Returns the
# channel's box.
proc place_fifo_pair {pair west_x east_x bottom} {
  lassign [master_size [lindex $pair 0]] width height
  check_strap_pair [[lindex $pair 0] getName] $west_x $width
  check_strap_pair [[lindex $pair 1] getName] $east_x $width
  place_macro -macro_name [[lindex $pair 0] getName] -location [list $west_x $bottom] -orientation MY
  place_macro -macro_name [[lindex $pair 1] getName] -location [list $east_x $bottom] -orientation R0
  return [list [expr {$west_x + $width}] $bottom $east_x [expr {$bottom + $height}]]
}

proc fix_macros {} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# CHANNEL BLOCKAGES
# Channels under 14 um would take rows without taps, so they carry routing only. Each blockage
# ends on a row edge, since a row that it touches keeps its end caps.
proc block_channels {channels} {
  foreach box $channels {
    lassign $box x1 y1 x2 y2
    set y1 [expr {$::core_bottom + ceil(($y1 - $::core_bottom) / $::row_height - 1e-6) * $::row_height}]
    set y2 [expr {$::core_bottom + floor(($y2 - $::core_bottom) / $::row_height + 1e-6) * $::row_height}]
    create_blockage -region [list $x1 $y1 $x2 $y2]
  }
}

# TAPS
# Rows narrower than 14 um, such as those beside a macro in a channel, get no taps.
proc insert_taps {halo} {
  tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo \
    -row_min_width 14.0
}

# CLOSED-END CLOCK DRIVERS
# A band macro's clock pin is its top signal pin (clk 0.4 um under the macro's north edge, over we_in
# and ce_in, with the address pins under them), so in a channel that ends at the core's north edge it
# lies at the closed end, up to 86 um from the open end where the clock tree reaches the channel. Each
# such channel gets one row segment near its closed end, between the address pins and we_in, within
# 3 um of the clock pins. The segment spans the channel less a halo on each side, crosses the M9 strap
# pair over the channel, and holds, all FIXED: a tap at each end, one BUFx12f for each clock pin at that
# end (the west pin's at the west end), and fill in the sites between. Each buffer drives its own pin,
# and its input takes the net that the pin had, so that the clock tree later reaches the buffer in
# place of the pin. The channel's blockage is cut around the segment, since a hard blockage over fixed
# cells fails the placement check; the segment has no free site left.
set window_boxes {}
set clock_drivers {}

proc clock_pins_at_end {box} {
  lassign $box x1 y1 x2 y2
  set found {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
      set pin [$iterm getBBox]
      set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      set y [um [$pin yMin]]
      if {$x > $x1 - 0.1 && $x < $x2 + 0.1 && $y > $y2 - 3.0 && $y < $y2} {
        lappend found [list $x $y $iterm]
      }
    }
  }
  return [lsort -real -index 0 $found]
}

proc place_window_cell {master_name name x y orient} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  $inst setSourceType TIMING
  return $inst
}

# Returns the channels' blockage boxes: each channel with a window is cut into the parts under and over
# its row segment. With closed_end_drivers set to 0 (the structure of release 1.5) the channels stay whole.
proc clock_windows {channels halo} {
  if {[info exists ::closed_end_drivers] && !$::closed_end_drivers} {
    return $channels
  }
  set site [[lindex [$::block getRows] 0] getSite]
  set site_width [um [$site getWidth]]
  set cap TAPCELL_ASAP7_75t_L
  set driver_master BUFx12f_ASAP7_75t_L
  set cap_width [um [[[ord::get_db] findMaster $cap] getWidth]]
  set driver_width [um [[[ord::get_db] findMaster $driver_master] getWidth]]
  set boxes {}
  foreach box $channels {
    lassign $box x1 y1 x2 y2
    set pins [expr {$y2 > $::core_top - 1.0 ? [clock_pins_at_end $box] : {}}]
    if {![llength $pins]} {
      lappend boxes $box
      continue
    }
    if {[llength $pins] > 2} {
      error [format "%d clock pins at the closed end of the channel at x %.2f um" [llength $pins] $x1]
    }
    # The row's top stays 0.6 um under the lowest clock pin, which puts it under we_in (0.58 um under
    # clk); no other signal pin of the two macros may lie beside the row or between it and the pins.
    set pin_y [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
    set row_index [expr {int(floor(($pin_y - 0.6 - $::core_bottom) / $::row_height + 1e-6)) - 1}]
    set row_y [expr {$::core_bottom + $row_index * $::row_height}]
    foreach pin $pins {
      set macro [[lindex $pin 2] getInst]
      foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {clk wclk rclk we_in ce_in}} continue
        if {[um [[$iterm getBBox] yMax]] > $row_y - 0.05} {
          error [format "%s/%s lies beside the clock window at y %.3f um" [$macro getName] [[$iterm getMTerm] getName] $row_y]
        }
      }
    }
    set first [expr {int(ceil(($x1 + $halo - $::core_left) / $site_width - 1e-6))}]
    set last [expr {int(floor(($x2 - $halo - $::core_left) / $site_width + 1e-6))}]
    set sites [expr {$last - $first}]
    set left [expr {$::core_left + $first * $site_width}]
    set right [expr {$::core_left + $last * $site_width}]
    set orient [expr {$row_index % 2 ? "MX" : "R0"}]
    set index [llength $::window_boxes]
    set name "sram_clock_window_$index"
    odb::dbRow_create $::block $name $site [expr {round($left * $::dbu)}] [expr {round($row_y * $::dbu)}] \
      $orient HORIZONTAL $sites [$site getWidth]

    # Taps at both ends, the drivers inside them, fill between.
    place_window_cell $cap ${name}_tap_west $left $row_y $orient
    place_window_cell $cap ${name}_tap_east [expr {$right - $cap_width}] $row_y $orient
    set spans {}
    foreach pin $pins side {west east} {
      if {$pin eq ""} break
      lassign $pin pin_x pin_y iterm
      if {[llength $pins] == 1 && abs($pin_x - $x2) < abs($pin_x - $x1)} {
        set side east
      }
      set x [expr {$side eq "west" ? $left + $cap_width : $right - $cap_width - $driver_width}]
      set driver_name [format "sram_clock_driver_%d" [llength $::clock_drivers]]
      set driver [place_window_cell $driver_master $driver_name $x $row_y $orient]
      set source [$iterm getNet]
      $iterm disconnect
      if {$source ne "NULL"} {
        [$driver findITerm A] connect $source
      }
      set net [odb::dbNet_create $::block [format "sram_clock_pin_%d" [llength $::clock_drivers]]]
      $net setSigType CLOCK
      [$driver findITerm Y] connect $net
      $iterm connect $net
      $driver setDoNotTouch 1
      $net setDoNotTouch 1
      lappend ::clock_drivers $driver
      lappend spans [list $x [expr {$x + $driver_width}]]
      puts [format "Clock window %d: %s/%s driven by %s at (%.2f, %.2f), pin at (%.2f, %.2f)" $index \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $driver_name $x $row_y $pin_x $pin_y]
    }
    set x [expr {$left + $cap_width}]
    set fill 0
    foreach span [concat [lsort -real -index 0 $spans] [list [list [expr {$right - $cap_width}] 0]]] {
      lassign $span start end
      while {$x < $start - 1e-6} {
        set master [expr {$start - $x >= 0.108 - 1e-6 ? "FILLER_ASAP7_75t_L" : "FILLERxp5_ASAP7_75t_L"}]
        place_window_cell $master ${name}_fill_$fill $x $row_y $orient
        set x [expr {$x + ($master eq "FILLER_ASAP7_75t_L" ? 0.108 : 0.054)}]
        incr fill
      }
      set x [expr {max($x, $end)}]
    }
    lappend ::window_boxes [list $left $row_y $right [expr {$row_y + $::row_height}]]
    lappend boxes [list $x1 $y1 $x2 $row_y] [list $x1 [expr {$row_y + $::row_height}] $x2 $y2]
  }
  return $boxes
}
