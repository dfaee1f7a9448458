# ROW AREA AND DENSITY BY REGION
# Free row area is sampled on a grid of half a micron by one row: a point is free when it lies in the
# core and outside every macro with its halo and every hard blockage. Regions, from north to south:
# the band with its halo and the pockets beside it, the strip of 12 um under the bank channels'
# mouths, the middle, and the port band of 10 um along the south edge.
proc region_of {x y} {
  if {$y >= $::band_bottom - $::halo} {
    return band
  }
  if {$y >= $::band_bottom - $::halo - 12.0 && $x >= $::bank_left && $x <= $::bank_right} {
    return strip
  }
  if {$y < $::core_bottom + 10.0} {
    return port_band
  }
  return middle
}

proc band_limits {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set ::core_bottom [expr {[$core yMin] / double($dbu)}]
  set core_top [expr {[$core yMax] / double($dbu)}]
  set ::halo 2.0
  set ::band_bottom $core_top
  set ::bank_left 1e9
  set ::bank_right 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMax] / double($dbu) > $core_top - 1.0} {
      set ::band_bottom [expr {min($::band_bottom, [$box yMin] / double($dbu))}]
    }
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set ::bank_left [expr {min($::bank_left, [$box xMin] / double($dbu))}]
      set ::bank_right [expr {max($::bank_right, [$box xMax] / double($dbu))}]
    }
  }
}

proc region_report {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  band_limits
  set core [$block getCoreArea]
  set keep_outs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
      set box [$inst getBBox]
      lappend keep_outs [list [expr {[$box xMin] / double($dbu) - $::halo}] [expr {[$box yMin] / double($dbu) - $::halo}] \
        [expr {[$box xMax] / double($dbu) + $::halo}] [expr {[$box yMax] / double($dbu) + $::halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend keep_outs [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }

  set step_x 0.5
  set step_y 0.27
  set free [dict create band 0.0 strip 0.0 middle 0.0 port_band 0.0]
  for {set y [expr {[$core yMin] / double($dbu) + $step_y / 2.0}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $step_y}]} {
    set row_outs {}
    foreach box $keep_outs {
      if {$y > [lindex $box 1] && $y < [lindex $box 3]} {
        lappend row_outs $box
      }
    }
    for {set x [expr {[$core xMin] / double($dbu) + $step_x / 2.0}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $step_x}]} {
      set out 0
      foreach box $row_outs {
        if {$x > [lindex $box 0] && $x < [lindex $box 2]} {
          set out 1
          break
        }
      }
      if {!$out} {
        dict set free [region_of $x $y] [expr {[dict get $free [region_of $x $y]] + $step_x * $step_y}]
      }
    }
  }

  set used [dict create band 0.0 strip 0.0 middle 0.0 port_band 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in {CORE_WELLTAP ENDCAP} || [$master isFiller]
        || [string match TAPCELL* [$master getName]] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    dict set used $region [expr {[dict get $used $region] + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }

  set total_free 0.0
  set total_used 0.0
  foreach region {band strip middle port_band} {
    set area [dict get $free $region]
    set cells [dict get $used $region]
    set total_free [expr {$total_free + $area}]
    set total_used [expr {$total_used + $cells}]
    puts [format "Rows %-9s %8.1f um2 free, %8.1f um2 of cells, %5.1f %%" $region $area $cells [expr {$area > 0 ? 100.0 * $cells / $area : 0.0}]]
  }
  puts [format "Rows in all %8.1f um2 free, %8.1f um2 of cells, %5.1f %%; band bottom %.2f um, banks %.2f to %.2f um" \
    $total_free $total_used [expr {100.0 * $total_used / $total_free}] $::band_bottom $::bank_left $::bank_right]
}
