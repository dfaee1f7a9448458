read_db $::env(FLOW_INPUT)
source [file dirname [info script]]/density.tcl
region_report

# DENSITY MAP
# Cell area over free area in 10 um bins, north at the top; ## marks a bin that is mostly macro,
# halo or blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bin 10.0
set columns [expr {int(ceil([$die xMax] / double($dbu) / $bin))}]
set rows [expr {int(ceil([$die yMax] / double($dbu) / $bin))}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set used($i,$j) 0.0
    set taken($i,$j) 0.0
  }
}

proc add_box {name x1 y1 x2 y2} {
  upvar #0 $name area
  for {set i [expr {max(0, int($x1 / $::bin))}]} {$i <= int($x2 / $::bin) && $i < $::columns} {incr i} {
    for {set j [expr {max(0, int($y1 / $::bin))}]} {$j <= int($y2 / $::bin) && $j < $::rows} {incr j} {
      set dx [expr {min($x2, ($i + 1) * $::bin) - max($x1, $i * $::bin)}]
      set dy [expr {min($y2, ($j + 1) * $::bin) - max($y1, $j * $::bin)}]
      if {$dx > 0 && $dy > 0} {
        set area($i,$j) [expr {$area($i,$j) + $dx * $dy}]
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {[[$inst getMaster] isBlock]} {
    add_box taken [expr {$x1 - 2.0}] [expr {$y1 - 2.0}] [expr {$x2 + 2.0}] [expr {$y2 + 2.0}]
  } elseif {![string match TAPCELL* [[$inst getMaster] getName]]} {
    add_box used $x1 $y1 $x2 $y2
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  add_box taken [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

puts "Density map: percent of free row area in 10 um bins, west at the left, north at the top"
for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
  set line [format "%4d " [expr {int($j * $bin)}]]
  for {set i 0} {$i < $columns} {incr i} {
    set free [expr {$bin * $bin - min($bin * $bin, $taken($i,$j))}]
    if {$free < 15.0} {
      append line " ##"
    } else {
      append line [format " %2d" [expr {min(99, int(100.0 * $used($i,$j) / $free))}]]
    }
  }
  puts $line
}
