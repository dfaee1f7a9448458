source [file dirname [info script]]/read_design.tcl

# THRESHOLD MIX
# Taps, fillers and decaps are left out of the count; they carry no logic.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
set passed [expr {$cells > 0 && $share <= 35.0}]
puts [format "slvt         %s  %d of %d standard cells are SLVT, %.1f %% (limit 35 %%)" \
    [expr {$passed ? "PASS" : "FAIL"}] $slvt $cells $share]
if {!$passed} {
    exit 1
}
