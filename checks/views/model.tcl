# The kit's SIMPLE libraries put timing groups on some output pins, which the reader warns about.
suppress_msg 1212

set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS model: $text"
}

# NETLIST
foreach flavour {L R SL} {
  set vt ${flavour}VT
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $design

set ports {}
foreach port [get_ports *] {
  if {![$port is_bus]} {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
}

# Inputs that may have no arc in a model of the func mode: those held by its case analysis, those
# without an input delay (the asynchronous resets), and those that the netlist leaves unread.
set quiet {}
set delayed {}
set handle [open $::env(VIEW_FUNC_SDC) r]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $line -> name]} {
    lappend quiet $name
  } elseif {[regexp {^set_input_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> name]} {
    dict set delayed $name 1
  }
}
close $handle
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && $name ni {core_clk fabric_clk}
      && (![dict exists $delayed $name] || ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]])} {
    lappend quiet $name
  }
}
set quiet [lsort -unique $quiet]

# ABSTRACT PINS
set lef_pins {}
set handle [open $::env(VIEW_LEF_PINS) r]
foreach line [split [string trim [read $handle]] \n] {
  dict set lef_pins [lindex $line 0] [lindex $line 1]
}
close $handle

proc compare {what reference other} {
  set missing 0
  dict for {name direction} $reference {
    if {![dict exists $other $name]} {
      incr missing
      if {$missing <= 10} {
        miss "$name is a port of the netlist and not a pin of $what"
      }
    } elseif {[dict get $other $name] ne $direction} {
      miss "$name is $direction in the netlist and [dict get $other $name] in $what"
    }
  }
  if {$missing > 10} {
    miss "[expr {$missing - 10}] more ports are not pins of $what"
  }
  foreach name [dict keys $other] {
    if {![dict exists $reference $name]} {
      miss "$name is a pin of $what and not a port of the netlist"
    }
  }
}
compare "the abstract" $ports $lef_pins

# MODELS
# Both corners give the same pins and the same arcs. Every output has a clock-to-output arc, and
# every input other than a clock or a quiet one has a setup and a hold arc.
set arcs {}
foreach corner {slow fast} {
  set file $::env(VIEW_MODEL_[string toupper $corner])
  read_liberty $file
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {![llength $cell]} {
    miss "$file holds no cell ${design}_$corner/$design"
    continue
  }
  set pins {}
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    if {![$pin is_bus]} {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
  }
  compare "the $corner model" $ports $pins

  set roles {}
  foreach set [$cell timing_arc_sets] {
    set role [$set role]
    if {$role eq "Reg Clk to Q"} {
      set role clock_to_output
    }
    set from [expr {[$set from] eq "NULL" ? "-" : [[$set from] name]}]
    dict lappend roles [[$set to] name] $role
    dict set arcs $corner [list $from [[$set to] name] $role] 1
  }
  set count(clock_to_output) 0
  set count(checked) 0
  dict for {name direction} $pins {
    set found [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    if {$direction eq "output"} {
      if {"clock_to_output" ni $found} {
        miss "$name has no clock-to-output arc in the $corner model"
      } else {
        incr count(clock_to_output)
      }
    } elseif {$name ni {core_clk fabric_clk} && $name ni $quiet} {
      if {"setup" ni $found || "hold" ni $found} {
        miss "$name lacks a setup or hold arc in the $corner model"
      } else {
        incr count(checked)
      }
    }
  }
  puts [format "views model %s: %s area %.1f um2, %d pins, %d arcs, %d outputs from a clock, %d inputs with setup and hold" \
          $corner [file tail $file] [get_property $cell area] [dict size $pins] [llength [$cell timing_arc_sets]] \
          $count(clock_to_output) $count(checked)]
}
if {[dict exists $arcs slow] && [dict exists $arcs fast]} {
  foreach {one other} {slow fast fast slow} {
    set extra 0
    foreach arc [dict keys [dict get $arcs $one]] {
      if {![dict exists $arcs $other $arc]} {
        incr extra
        if {$extra <= 10} {
          miss "arc [join $arc { }] is in the $one model only"
        }
      }
    }
  }
}

puts [format "views model %s: %d netlist ports against the abstract and both models, %d inputs quiet in func (%s), %d misses" \
        [expr {$misses ? "FAIL" : "PASS"}] [dict size $ports] [llength $quiet] [join [lsort $quiet] { }] $misses]
exit [expr {$misses ? 1 : 0}]
