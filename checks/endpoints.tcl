# TIMED ENDPOINTS OF ONE MODE
# Reads a final netlist with its SPEF at the slow corner and the constraints of one mode, and counts the
# timer's endpoints: register and macro data pins, clock-gate enables, output ports and unread inputs. An
# endpoint is timed when it ends a setup path, and untimed when the timer finds none. The mode passes only
# when no endpoint but an unread input is untimed and every count could be read.
set report_file $::env(CHECKS_OUTPUT)
set mode $::env(CHECKS_MODE)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}

# The kit's SIMPLE libraries put timing groups on some output pins, which the reader warns about.
suppress_msg 1212

# LIBERTY OF THE SLOW CORNER
# The macros have a typical view only, which stands in at every corner.
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  read_liberty $libraries/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $libraries/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $libraries/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
foreach master $macro_masters {
  read_liberty $libraries/$master.lib
}

# NETLIST, CONSTRAINTS AND PARASITICS
# A plain timing session on the netlist, as the sign-off and the hand-off views time the design.
read_verilog $::env(CHECKS_NETLIST)
link_design $::env(CHECKS_TOP)
set ::clock_tree_built 1
foreach file $::env(CHECKS_SDC) {
  read_sdc $file
}
read_spef $::env(CHECKS_SPEF)

set channel [open $report_file w]
proc report {text} {
  global channel
  puts $channel $text
  puts $text
}

# UNTIMED ENDPOINTS
# check_setup prints a count line for each kind of gap and the objects below it. Only the unconstrained
# endpoints and the unclocked register pins are read; a count that disagrees with its list fails.
with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints -no_clock }
set kind ""
set expected [dict create]
set listed [dict create unconstrained {} unclocked {}]
set unparsed {}
foreach line [split $listing \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set kind unconstrained
    dict set expected $kind $count
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    set kind unclocked
    dict set expected $kind $count
  } elseif {[regexp {^\s+(\S+)$} $line -> object] && $kind ne ""} {
    dict lappend listed $kind $object
  } elseif {[string trim $line] ne ""} {
    lappend unparsed $line
  }
}

set problems {}
foreach kind {unconstrained unclocked} {
  set count [llength [dict get $listed $kind]]
  if {[dict exists $expected $kind] && [dict get $expected $kind] != $count} {
    lappend problems "check_setup counts [dict get $expected $kind] $kind but lists $count"
  }
}
foreach line $unparsed {
  lappend problems "unread line of check_setup: $line"
}

# COUNTS
# check_setup also lists an endpoint whose only paths come from an input that carries a bound and no
# input delay (scan_en in shift, the resets in the functional mode): such an endpoint counts as timed
# when the timer finds a path to it. An input port with no load, which the block leaves unread, ends no
# path and counts apart.
set endpoints [sta::endpoints]
set total [llength $endpoints]
if {$total != [sta::endpoint_count]} {
  lappend problems "the timer counts [sta::endpoint_count] endpoints but lists $total"
}
if {$total == 0} {
  lappend problems "no endpoint was found"
}
set untimed {}
set bound_only 0
set unread {}
foreach name [dict get $listed unconstrained] {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    if {[get_property $port direction] eq "input" && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
      lappend unread $name
      continue
    }
    set endpoint $port
  } else {
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} {
      lappend problems "check_setup lists $name, which is neither a port nor a pin"
      continue
    }
  }
  if {[llength [find_timing_paths -to $endpoint -path_delay max]]} {
    incr bound_only
  } else {
    lappend untimed $name
  }
}
set untimed_count [llength $untimed]
set timed_count [expr {$total - $untimed_count - [llength $unread]}]
set unclocked [dict get $listed unclocked]

set register_count 0
set port_count 0
foreach pin $untimed {
  if {[llength [get_ports -quiet $pin]]} {
    incr port_count
  } else {
    incr register_count
  }
}

report [format "endpoints %s: %d endpoints at SS, %d timed (%d by an input's bound alone), %d untimed (%d instance pins, %d ports), %d unread inputs, %d unclocked register pins" \
          $mode $total $timed_count $bound_only $untimed_count $register_count $port_count [llength $unread] [llength $unclocked]]
foreach pin [lrange $untimed 0 19] {
  report "untimed $pin"
}
if {$untimed_count > 20} {
  report "untimed ... [expr {$untimed_count - 20}] more"
}
foreach pin [lrange $unclocked 0 9] {
  report "unclocked $pin"
}
foreach problem $problems {
  report "problem $problem"
}

if {$untimed_count || [llength $unclocked] || [llength $problems]} {
  report "endpoints FAIL $mode"
  close $channel
  exit 1
}
report "endpoints PASS $mode"
close $channel
exit 0
