source [file dirname [info script]]/read_design.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc result {name passed text} {
    global misses
    if {!$passed} {
        incr misses
    }
    puts [format "%-9s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $text]
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# THRESHOLD MIX
# Taps, fillers and decaps are left out of the count; they carry no logic.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
result slvt [expr {$cells > 0 && $share <= 35.0}] [format "%d of %d standard cells are SLVT, %.1f %% (limit 35 %%)" $slvt $cells $share]

# OUTLINE
# Long side south, width twice the height, to 1 %.
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    set width [um [$box dx]]
    set height [um [$box dy]]
    set ratio [expr {$height > 0 ? $width / $height : 0}]
    result outline [expr {abs($ratio - 2.0) <= 0.02}] [format "%s %.3f x %.3f um, %.4f : 1" $name $width $height $ratio]
}

# PIN SIDES AND SOUTH ORDER
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set south_order [concat \
    host_req_valid host_req_ready [bus host_req_header 128] [bus host_req_data 64] [bus host_req_be 8] \
    host_cpl_valid host_cpl_ready [bus host_cpl_header 96] [bus host_cpl_data 64] \
    db_notify_valid db_notify_ready [bus db_notify_data 48] \
    mbox_out_valid mbox_out_ready [bus mbox_out_data 128] \
    mbox_in_valid mbox_in_ready [bus mbox_in_data 128]]
set west_pins [concat core_clk core_rst_n fabric_clk fabric_rst_n \
    ahb_hsel [bus ahb_haddr 16] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] ahb_hready \
    [bus ahb_hwdata 32] [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp \
    scan_en test_mode [bus scan_in 16] [bus scan_out 16]]

set die [$block getDieArea]
set sides [dict create south {} west {} north {} east {}]
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER} || [$box dx] == 0} {
        lappend unplaced [$bterm getName]
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [dict create \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    dict lappend sides $side [list [$bterm getName] $x $y]
}
result pins [expr {[llength $unplaced] == 0}] [string trim "[llength $unplaced] signal pins unplaced [lrange $unplaced 0 4]"]

set south_found {}
foreach pin [lsort -index 1 -integer [dict get $sides south]] {
    lappend south_found [lindex $pin 0]
}
set first_wrong -1
for {set i 0} {$i < max([llength $south_order], [llength $south_found])} {incr i} {
    if {[lindex $south_order $i] ne [lindex $south_found $i]} {
        set first_wrong $i
        break
    }
}
if {$first_wrong < 0} {
    result south 1 "[llength $south_found] pins in the neighbours' order, host_req_valid to mbox_in_data\[127\]"
} else {
    result south 0 [format "%d pins; position %d holds %s where %s belongs" [llength $south_found] $first_wrong \
        [lindex $south_found $first_wrong] [lindex $south_order $first_wrong]]
}

set west_found {}
foreach pin [dict get $sides west] {
    lappend west_found [lindex $pin 0]
}
set west_missing {}
foreach pin $west_pins {
    if {$pin ni $west_found} {
        lappend west_missing $pin
    }
}
set west_extra {}
foreach pin $west_found {
    if {$pin ni $west_pins} {
        lappend west_extra $pin
    }
}
result west [expr {![llength $west_missing] && ![llength $west_extra]}] \
    "[llength $west_found] pins, [llength $west_missing] missing [lrange $west_missing 0 4], [llength $west_extra] that belong elsewhere [lrange $west_extra 0 4]"

foreach side {north east} {
    set found [dict get $sides $side]
    result $side [expr {![llength $found]}] [string trim "[llength $found] pins [lrange [lmap pin $found {lindex $pin 0}] 0 4]"]
}

# SUPPLY LAYERS
# Supply wires only as M1 and M2 rails and as M8 and M9 straps; vias of any layer. The grid generator
# writes the landing pads of its via stacks as short fill shapes, which count with the vias.
set pad_limit [expr {2 * $dbu}]
set shapes [dict create]
set wrong {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            set shape [$wire getWireShapeType]
            if {$shape eq "DRCFILL" && [$wire getDX] <= $pad_limit && [$wire getDY] <= $pad_limit} {
                dict incr shapes "$layer pad"
                continue
            }
            dict incr shapes "$layer [string tolower $shape]"
            set rail [expr {$layer in {M1 M2} && $shape eq "FOLLOWPIN"}]
            if {!$rail && $layer ni {M8 M9}} {
                lappend wrong "[$net getName] $layer $shape"
            }
        }
    }
    if {[$net getWire] ne "NULL"} {
        lappend wrong "[$net getName] routed as a signal"
    }
}
set summary [join [lmap {key count} [lsort -stride 2 $shapes] {format "%s %d" $key $count}] ", "]
result supply [expr {[dict size $shapes] > 0 && ![llength $wrong]}] \
    "[llength $wrong] wires off the supply layers [lrange [lsort -unique $wrong] 0 3] ($summary)"

# VERDICT
if {$misses} {
    puts "LAYOUT FAIL: $misses misses"
    exit 1
}
puts "LAYOUT PASS"
