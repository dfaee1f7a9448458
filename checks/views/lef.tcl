read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEW_LEF)
set design $::env(DESIGN)
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS lef: $text"
}

# ABSTRACT
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "MISS lef: no macro $design in $::env(VIEW_LEF)"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {![$master isBlock]} {
  miss "$design is of class [$master getType], not BLOCK"
}

# PINS
# Every signal pin needs a direction and at least one shape. The list goes to the models' check.
set list [open $::env(VIEW_LEF_PINS) w]
set south {}
set count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {$direction ni {input output inout}} {
    miss "$name has direction $direction"
  }
  puts $list "$name $direction"
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    miss "$name has no shape"
    continue
  }
  set box [lindex $boxes 0]
  if {[$box yMin] == 0} {
    lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] $name [[$box getTechLayer] getName]]
  }
}
close $list

# SOUTH PIN ORDER
# The list of make views against the abstract's pins on the south edge, sorted by x: same names,
# same order, same layer and x within one database unit.
set expected {}
set handle [open $::env(VIEW_PINS) r]
foreach line [split [read $handle] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lappend expected [lrange $line 1 3]
}
close $handle
set south [lsort -integer -index 0 $south]
if {[llength $south] != [llength $expected]} {
  miss "[llength $south] pins on the abstract's south edge, [llength $expected] in the pin order"
}
set position 0
foreach pin $south entry $expected {
  incr position
  lassign $pin x name layer
  lassign $entry listed_name listed_layer listed_x
  if {$name ne $listed_name} {
    miss "south position $position holds $name where the pin order has $listed_name"
  } elseif {$layer ne $listed_layer || abs(double($x) / $dbu - $listed_x) > 1.0 / $dbu} {
    miss "$name is on $layer at x [expr {double($x) / $dbu}], the pin order has $listed_layer at $listed_x"
  }
}

set result [expr {$misses ? "FAIL" : "PASS"}]
puts [format "views lef %s: %s is %.3f x %.3f um with %d signal pins, %d on the south edge, %d misses" \
        $result $design $width $height $count [llength $south] $misses]
exit [expr {$misses ? 1 : 0}]
