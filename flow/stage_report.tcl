# STAGE SUMMARY
# Times in ps.
proc slack_figures {clock delay scene} {
  set worst [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1 -scenes $scene]
  if {![llength $worst]} {
    return [list 0.0 0.0 0]
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0 -scenes $scene] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  return [list [get_property [lindex $worst 0] slack] $total $failing]
}

proc clock_arrivals {} {
  set block [ord::get_db_block]
  set pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  set arrivals [dict create]
  foreach pin [dict values $pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    set kinds [list $kind]
    if {[dict exists $::port_cells [get_full_name [get_property $pin instance]]]} {
      lappend kinds port
    }
    foreach kind $kinds {
      dict lappend arrivals [list [get_name $clocks] $kind late] [get_property $pin arrival_max_rise]
      dict lappend arrivals [list [get_name $clocks] $kind early] [get_property $pin arrival_min_rise]
    }
  }
  return $arrivals
}

# Registers that a data input reaches or that drive a data output; port delays count from their
# mean clock arrival.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(core_clk|fabric_clk|core_rst_n|fabric_rst_n|scan_en|test_mode|scan_in)} [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} {
      lappend outputs $port
    }
  }
  set registers [dict create]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                  [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    dict set registers [get_full_name $cell] 1
  }
  return $registers
}

proc stage_summary {stage} {
  set file [open $::env(FLOW_REPORTS)/${stage}_summary.txt w]
  foreach {scene delay} {slow max fast min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -scenes $scene] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst ne ""} {
      puts $file [format "all        %-5s at %-4s worst %7.1f  at %s" [expr {$delay eq "max" ? "setup" : "hold"}] $scene \
        [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
    }
  }
  foreach clock {core_clk fabric_clk} {
    lassign [slack_figures $clock max slow] worst total failing
    puts $file [format "%-10s setup at slow  worst %7.1f  TNS %9.1f  %5d failing endpoints" $clock $worst $total $failing]
    lassign [slack_figures $clock min fast] worst total failing
    puts $file [format "%-10s hold at fast   worst %7.1f  TNS %9.1f  %5d failing endpoints" $clock $worst $total $failing]
    lassign [slack_figures $clock min slow] worst total failing
    puts $file [format "%-10s hold at slow   worst %7.1f  TNS %9.1f  %5d failing endpoints" $clock $worst $total $failing]
  }

  # Rising clock arrival at each sink: late at the slow scene, early at the fast one, derates
  # included. The spread is latest less earliest.
  set ::port_cells [port_registers]
  dict for {key values} [clock_arrivals] {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $file [format "%-10s %-8s %-5s clock arrival  %5d sinks  earliest %6.1f  mean %6.1f  latest %6.1f  spread %5.1f" \
      {*}$key [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  puts $file [format "cells      %d standard cells, %.1f um2 without taps and fillers" $count $area]
  foreach kind {max_slew max_capacitance max_fanout} {
    set violations [llength [split [string trim [report_check_types -$kind -violators -scenes slow]] "\n"]]
    puts $file [format "limits     %s report lines at slow: %d" $kind $violations]
  }
  close $file

  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} > $::env(FLOW_REPORTS)/${stage}_setup_paths.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} > $::env(FLOW_REPORTS)/${stage}_hold_paths.txt
  puts [exec cat $::env(FLOW_REPORTS)/${stage}_summary.txt]
}
