# The kit's SIMPLE libraries put timing groups on some output pins, which the reader warns about.
suppress_msg 1212

set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS constraints: $text"
}

# DESIGN
set process [dict get {slow SS fast FF} $corner]
foreach flavour {L R SL} {
  set vt ${flavour}VT
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $design
read_spef $::env(VIEW_SPEF)
foreach file $::env(VIEW_SDC) {
  read_sdc $file
}

# GAPS
# check_setup lists inputs and outputs without a delay and endpoints without a check. Each of them
# must still start or end a timed path: the resets carry only a maximum delay to their synchronisers.
# Any other kind of gap is a miss.
with_output_to_variable report { check_setup -verbose }
set kind ""
set listed 0
foreach line [split $report \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
    continue
  }
  set object [string trim $line]
  if {$object eq ""} {
    continue
  }
  incr listed
  switch -glob -- $kind {
    "input port* missing set_input_delay" {
      set paths [find_timing_paths -from [get_ports $object] -path_delay max]
    }
    "output port* missing set_output_delay" {
      set paths [find_timing_paths -to [get_ports $object] -path_delay max]
    }
    "unconstrained endpoint*" {
      set endpoint [get_ports -quiet $object]
      if {![llength $endpoint]} {
        set endpoint [get_pins $object]
      }
      set paths [find_timing_paths -to $endpoint -path_delay max]
    }
    default {
      miss "$kind: $object"
      continue
    }
  }
  if {![llength $paths]} {
    miss "$kind with no timed path: $object"
  }
}

# PORTS
# Every port other than a clock must start or end a timed path, unless it is held constant or is an
# input that the block leaves unread.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set timed 0
set quiet {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay min_max]
  } else {
    set paths [find_timing_paths -to $port -path_delay min_max]
  }
  if {[llength $paths]} {
    incr timed
  } elseif {[sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}} {
    lappend quiet $name
  } elseif {[get_property $port direction] eq "input" && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
    lappend quiet $name
  } else {
    miss "$name starts or ends no timed path"
  }
}

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "views constraints %s %s %s: %d ports timed, %d constant or unread, %d gaps listed by check_setup, worst setup %+.1f ps, worst hold %+.1f ps, %d misses" \
        [expr {$misses ? "FAIL" : "PASS"}] $mode $corner $timed [llength $quiet] $listed $setup $hold $misses]
exit [expr {$misses ? 1 : 0}]
