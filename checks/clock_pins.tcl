set report_file $::env(CHECKS_OUTPUT)
set corner $::env(CHECKS_CORNER)
set corners {TT SS FF}
set pin_count 23
set slew_limit 60.0
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}

proc figure {value} {
  if {[string is double -strict $value]} {
    return [format %.1f $value]
  }
  return $value
}

# VERDICT
# The corner sessions only measure. This pass reads their lines back, so that a session that stopped
# early, a pin that went missing or a figure that is not a number fails the check like a slow pin.
if {$corner eq "verdict"} {
  set problems {}
  if {![file exists $report_file]} {
    puts "macro-clock FAIL no report $report_file"
    exit 1
  }
  set channel [open $report_file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel

  set number {-?[0-9]+\.[0-9]}
  set slews [dict create]
  set masters [dict create]
  set summaries [dict create]
  set headers [dict create]
  set unparsed {}
  set unannotated_pins [dict create]
  foreach line $lines {
    if {[regexp {^corner (TT|SS|FF) } $line -> line_corner]} {
      dict set headers $line_corner 1
    } elseif {[regexp "^pin (TT|SS|FF) +(\\S+) +(\\S+) +slew +($number) ps( |$)" $line -> line_corner name master slew]} {
      if {$line_corner ne "TT" && ![regexp "arrival \\S+ ($number) ps, register mean ($number) ps, difference ($number) ps" $line]} {
        lappend unparsed $line
        continue
      }
      if {[dict exists $slews $line_corner $name]} {
        lappend problems "$name twice at $line_corner"
      }
      dict set slews $line_corner $name $slew
      if {[string match "* unannotated" $line]} {
        dict lappend unannotated_pins $line_corner $name
      }
      dict set masters $name $master
    } elseif {[regexp "^worst (TT|SS|FF) +\\S+ +$number ps" $line -> line_corner]} {
      dict set summaries $line_corner 1
    } elseif {[regexp {^session (TT|SS|FF) failed} $line -> line_corner]} {
      lappend problems "the $line_corner session failed"
    } else {
      lappend unparsed $line
    }
  }
  if {[llength $unparsed]} {
    lappend problems "[llength $unparsed] unparsed lines such as '[lindex $unparsed 0]'"
  }

  foreach each $corners {
    set found [expr {[dict exists $slews $each] ? [dict size [dict get $slews $each]] : 0}]
    if {$found != $pin_count} {
      lappend problems "$found macro clock pins at $each where $pin_count are due"
    }
    if {![dict exists $headers $each] || ![dict exists $summaries $each]} {
      lappend problems "no complete $each section"
    }
    if {[dict exists $unannotated_pins $each]} {
      lappend problems "[llength [dict get $unannotated_pins $each]] pins at $each driven by a net without parasitics"
    }
  }

  # Slew limit at TT
  set over {}
  set worst_name none
  set worst 0.0
  if {[dict exists $slews TT]} {
    dict for {name slew} [dict get $slews TT] {
      if {$slew > $slew_limit} {
        lappend over $name
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_name $name
      }
    }
  }
  if {[llength $over]} {
    set by_master {}
    foreach master $macro_masters {
      set total [llength [dict keys [dict filter $masters value $master]]]
      set count [llength [lmap name $over {expr {[dict get $masters $name] eq $master ? $name : [continue]}}]]
      lappend by_master "$count of $total $master"
    }
    set problems [linsert $problems 0 [format "%d of %d pins over %.0f ps at TT: %s, worst %s %.1f ps" \
      [llength $over] [dict size [dict get $slews TT]] $slew_limit [join $by_master ", "] $worst_name $worst]]
  }

  set channel [open $report_file a]
  if {[llength $problems]} {
    puts $channel "macro-clock FAIL [join $problems {; }]"
    close $channel
    exit 1
  }
  puts $channel [format "macro-clock PASS %d pins at most %.0f ps at TT, worst %s %.1f ps" $pin_count $slew_limit \
    $worst_name $worst]
  close $channel
  exit 0
}

# DESIGN
foreach file [list $::env(CHECKS_DB) $::env(CHECKS_SPEF) $::env(CHECKS_SDC)] {
  if {![file exists $file]} {
    puts "macro-clock: $file is missing"
    exit 1
  }
}
if {$corner ni $corners} {
  puts "macro-clock: no corner $corner"
  exit 1
}
read_db $::env(CHECKS_DB)

# LIBERTY OF ONE CORNER
# The macros have a typical view only, which stands in at every corner.
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  read_liberty $libraries/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $libraries/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  read_liberty $libraries/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
}
foreach master $macro_masters {
  read_liberty $libraries/$master.lib
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(CHECKS_SDC)
read_spef $::env(CHECKS_SPEF)

# A SPEF of another run leaves nets without parasitics and their slews far too low, so a pin whose
# driver has none is marked.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
foreach line [split [sta::redirect_string_end] \n] {
  if {[string match " *" $line]} {
    dict set unannotated [string trim $line] 1
  }
}

# Late arrivals at SS, early ones at FF
set arrival [expr {$corner eq "FF" ? "arrival_min_rise" : "arrival_max_rise"}]
set kind [expr {$corner eq "FF" ? "early" : "late"}]

# REGISTER CLOCK PINS
# Mean arrival by clock; macro pins are left out, as are clock gates, which are no registers.
set register_sums [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_property $pin instance]
  set master [get_property $cell ref_name]
  if {$master in $macro_masters || [string match ICG* $master]} continue
  set value [get_property $pin $arrival]
  foreach clock [get_property $pin clocks] {
    dict lappend register_sums [get_name $clock] $value
  }
}

# MACRO CLOCK PINS
set report [open $report_file a]
set registers [join [lmap clock [lsort [dict keys $register_sums]] {
  format "%s %d" $clock [llength [dict get $register_sums $clock]]
}] ", "]
puts $report "corner $corner  database $::env(CHECKS_DB)  parasitics $::env(CHECKS_SPEF)  constraints $::env(CHECKS_SDC)  register clock pins $registers"
set found 0
set worst_name none
set worst 0.0
foreach cell [get_cells * -filter {ref_name =~ fake*}] {
  set master [get_property $cell ref_name]
  foreach pin [get_pins -of_objects $cell -filter {direction == input}] {
    if {[get_property $pin lib_pin_name] ni {clk wclk rclk}} continue
    incr found
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
      set worst_name $name
    }

    # Driver of the pin net
    set driver "none"
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set driver_cell [get_property $other instance]
        set driver "[get_full_name $driver_cell] [get_property $driver_cell ref_name]"
        if {[dict exists $unannotated [get_full_name $other]]} {
          append driver " unannotated"
        }
      }
    }

    set line [format "pin %s %-46s %-18s slew %6s ps" $corner $name $master [figure $slew]]
    if {$corner ne "TT"} {
      set clocks [get_property $pin clocks]
      set clock [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "none"}]
      set pin_arrival [get_property $pin $arrival]
      set mean none
      set difference none
      if {[dict exists $register_sums $clock]} {
        set values [dict get $register_sums $clock]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {[string is double -strict $pin_arrival]} {
          set difference [expr {$pin_arrival - $mean}]
        }
      }
      append line [format "  %s arrival %s %s ps, register mean %s ps, difference %s ps" $kind $clock \
        [figure $pin_arrival] [figure $mean] [figure $difference]]
    }
    puts $report "$line  driver $driver"
  }
}
if {$found} {
  puts $report [format "worst %s %s %.1f ps over %d pins" $corner $worst_name $worst $found]
}
close $report
