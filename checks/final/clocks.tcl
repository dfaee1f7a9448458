source [file dirname [info script]]/read_design.tcl

# SLOW CORNER
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    read_liberty $libraries/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $libraries/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    read_liberty $libraries/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $libraries/$macro.lib
}
set ::clock_tree_built 1
read_sdc $::env(CHECKS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CHECKS_SPEF)] && [file exists $::env(CHECKS_SPEF)]} {
    read_spef $::env(CHECKS_SPEF)
    puts "parasitics: $::env(CHECKS_SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}

# CLOCK SINKS
# Register clock pins, and every clock pin of a macro (the register files' write clocks are not registers).
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}

# Port registers: those that a data input reaches or that drive a data output.
set port_registers [dict create]
set data_inputs [lmap port [all_inputs] {
    expr {[regexp {^(core_clk|fabric_clk|core_rst_n|fabric_rst_n|scan_en|test_mode|scan_in)} [get_name $port]] ? [continue] : $port}
}]
set data_outputs [lmap port [all_outputs] {expr {[string match scan_out* [get_name $port]] ? [continue] : $port}}]
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
                  [get_fanin -to $data_outputs -startpoints_only -only_cells -flat]] {
    dict set port_registers [get_full_name $cell] 1
}

# INSERTION DELAY AND SKEW
# Rising arrivals at the sinks in ps, by clock and kind of sink (port registers are counted among the
# registers too): the earliest of the early arrivals, and the mean and latest of the late ones. The
# spread is latest minus earliest.
set unclocked {}
set figures [dict create]
dict for {name pin} $sinks {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        lappend unclocked $name
        continue
    }
    set master [[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] getName]
    set kind [expr {[[[ord::get_db] findMaster $master] isBlock] ? "macro" : "register"}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set kinds [list $kind]
    if {$kind eq "register" && [dict exists $port_registers [get_full_name [get_property $pin instance]]]} {
        lappend kinds port
    }
    foreach clock $clocks {
        foreach kind $kinds {
            set key [list [get_name $clock] $kind]
            if {![dict exists $figures $key]} {
                dict set figures $key [list 0 0.0 1e30 -1e30]
            }
            lassign [dict get $figures $key] count sum lowest highest
            dict set figures $key [list [incr count] [expr {$sum + $late}] [expr {min($lowest, $early)}] \
                [expr {max($highest, $late)}]]
        }
    }
}

puts [format "%-11s %-9s %6s %12s %12s %12s %10s" clock sinks count "earliest ps" "mean ps" "latest ps" "spread ps"]
foreach key [lsort [dict keys $figures]] {
    lassign [dict get $figures $key] count sum lowest highest
    puts [format "%-11s %-9s %6d %12.1f %12.1f %12.1f %10.1f" {*}$key $count $lowest [expr {$sum / $count}] \
        $highest [expr {$highest - $lowest}]]
}
report_clock_skew -digits 1

if {[llength $unclocked]} {
    puts "CLOCKS FAIL: [llength $unclocked] clock pins reached by no clock, such as [lrange $unclocked 0 4]"
    exit 1
}
puts "CLOCKS PASS: [dict size $sinks] clock pins, every one clocked"
