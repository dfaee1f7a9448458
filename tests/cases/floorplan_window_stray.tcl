read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# Window row
set windows [lsort [lmap row [$block getRows] {
  expr {[string match sram_clock_window_* [$row getName]] ? [$row getName] : [continue]}
}]]
if {![llength $windows]} {
  error "$::env(FLOW_INPUT) has no clock window row"
}
foreach row [$block getRows] {
  if {[$row getName] eq [lindex $windows 0]} {
    set window $row
  }
}
set box [$window getBBox]
set cells {}
foreach inst [$block getInsts] {
  set place [$inst getBBox]
  if {[$place yMin] == [$box yMin] && [$place xMin] >= [$box xMin] && [$place xMax] <= [$box xMax]} {
    lappend cells [list [$place xMin] $inst]
  }
}
set cells [lmap entry [lsort -integer -index 0 $cells] {lindex $entry 1}]

# Fill run
set run {}
foreach inst $cells {
  if {[[$inst getMaster] isFiller] || [string match FILLER* [[$inst getMaster] getName]]} {
    lappend run $inst
  } elseif {[llength $run]} {
    break
  }
}
if {![llength $run]} {
  error "[$window getName] holds no fill"
}
set room 0
foreach inst $run {
  incr room [[$inst getMaster] getWidth]
}

# A buffer that the flow added, narrow enough for the fill run
set stray ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getSourceType] eq "TIMING" && [$inst getPlacementStatus] eq "PLACED"
      && [string match BUF* [$master getName]] && [$master getWidth] <= $room} {
    set stray $inst
    break
  }
}
if {$stray eq ""} {
  error "no added buffer fits the [expr {$room / 1000.0}] um of fill in [$window getName]"
}
set width [[$stray getMaster] getWidth]

# Fill out, buffer in, the rest of the gap refilled. The buffer is fixed like the window's own cells, so
# that only its master can fail the row.
set x [[[lindex $run 0] getBBox] xMin]
set freed 0
foreach inst $run {
  if {$freed >= $width} break
  incr freed [[$inst getMaster] getWidth]
  odb::dbInst_destroy $inst
}
$stray setOrient [$window getOrient]
$stray setLocation $x [$box yMin]
$stray setPlacementStatus FIRM

set half [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_L]
set next [expr {$x + $width}]
set index 0
while {$next < $x + $freed} {
  set fill [odb::dbInst_create $block $half "[$window getName]_refill_$index"]
  $fill setOrient [$window getOrient]
  $fill setLocation $next [$box yMin]
  $fill setPlacementStatus FIRM
  incr next [$half getWidth]
  incr index
}

# The check is expected to name the window, the master and the cell.
set expected "[$window getName] holds [[$stray getMaster] getName] [$stray getName]"
set handle [open [file rootname $::env(FLOW_OUTPUT)].txt w]
puts $handle $expected
close $handle
puts "Planted: $expected, $index half fillers after it"
write_db $::env(FLOW_OUTPUT)
