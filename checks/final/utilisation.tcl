source [file dirname [info script]]/read_design.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STARTING UTILISATION
# Standard cells of the scan netlist and the macros over the core; taps, fillers and decaps are not counted.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
              && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set passed [expr {abs($utilisation - 52.0) <= 1.0}]
puts [format "utilisation %s  cells %.1f um2, macros %.1f um2, core %.1f um2: %.2f %% (target 52 %% within 1 point)" \
    [expr {$passed ? "PASS" : "FAIL"}] $cell_area $macro_area $core_area $utilisation]
if {!$passed} {
    puts "UTILISATION FAIL"
    exit 1
}
puts "UTILISATION PASS"
