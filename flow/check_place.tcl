# A DEF needs the kit's views first; a database holds its own.
if {[string match *.def $::env(FLOW_INPUT)]} {
    source flow/setup.tcl
    read_def $::env(FLOW_INPUT)
} else {
    read_db $::env(FLOW_INPUT)
    source flow/setup.tcl
}

set block [ord::get_db_block]
set misses {}
set report [open $::env(FLOW_OUTPUT) w]

proc note {kind text} {
    global misses report
    lappend misses $kind
    puts $report "MISS $kind: $text"
    puts "MISS $kind: $text"
}

# CONSTRAINTS
# A name in either mode's constraints that matches nothing shows as a warning while the file is read.
# The shift constraints are read over the functional ones, so their clocks are expected to replace those.
foreach sdc [list $::env(SDC_FILE) constraints/vfe_shift.sdc] {
    utl::teeStringBegin
    read_sdc $sdc
    set text [utl::teeStringEnd]
    foreach line [split $text "\n"] {
        if {[regexp {STA-9735} $line] && $sdc ne $::env(SDC_FILE)} continue
        if {[regexp {WARNING|ERROR} $line]} {
            note constraint "$sdc: $line"
        }
    }

    # The functional constraints stay loaded for the endpoint check.
    if {$sdc eq $::env(SDC_FILE)} {
        utl::teeStringBegin
        set clean [check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks]
        set text [utl::teeStringEnd]
        if {!$clean || [string trim $text] ne ""} {
            note endpoint "[lindex [split [string trim $text] "\n"] 0] (reports/check_place.txt lists them)"
            puts $report $text
        }

        # Paths from the asynchronous resets have no clock but are bounded by set_max_delay, so an endpoint
        # counts as unconstrained only where no path to it is timed at all.
        utl::teeStringBegin
        check_setup -verbose -unconstrained_endpoints
        set text [utl::teeStringEnd]
        foreach line [lrange [split [string trim $text] "\n"] 1 end] {
            set name [string trim $line]
            set object [get_pins -quiet $name]
            if {$object eq ""} {
                set object [get_ports -quiet $name]
            }
            if {$object eq "" || ![llength [find_timing_paths -to $object -path_delay max]]} {
                note endpoint "$name is unconstrained"
            }
        }

        # The resets are asynchronous and bounded by set_max_delay alone; every other input has a delay.
        utl::teeStringBegin
        check_setup -verbose -no_input_delay
        set text [utl::teeStringEnd]
        foreach line [lrange [split [string trim $text] "\n"] 1 end] {
            set port [string trim $line]
            if {$port ni {core_rst_n fabric_rst_n}} {
                note endpoint "$port has no input delay"
            }
        }
    }
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        note macro "$name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        note macro "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        note macro "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        note macro "$name has orientation [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            note macro "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
puts $report "[llength $macros] macros checked"

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
    note placement $message
}

# SUPPLIES
# Every supply pin of every instance is on a supply net of its own kind, and each net reaches its pins.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_pins
            if {$open_pins <= 20} {
                note supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        note supply "[$net getName]: $message"
    }
}
puts $report "$open_pins supply pins off their nets"

# VERDICT
if {[llength $misses]} {
    puts $report "FAIL [llength $misses] misses"
    close $report
    error "check_place: [llength $misses] misses, see $::env(FLOW_OUTPUT)"
}
puts $report "PASS"
close $report
