read_db $::env(FLOW_INPUT)
source flow/setup.tcl
source flow/scenes.tcl
set stage $::env(GATES_STAGE)
set ::clock_tree_built [expr {$stage ne "place"}]
read_constraints
set_routing_layers -signal M2-M7 -clock M5-M7

# PARASITICS
switch $stage {
  place - cts {
    estimate_parasitics -placement
  }
  global_route {
    global_route
    estimate_parasitics -global_routing
  }
  final {
    read_spef $::env(GATES_SPEF)
  }
}
set report [open $::env(GATES_OUTPUT) w]

# MACRO CLOCK PINS
# Each macro clock pin with the buffers that drive it, back to the gate or the tree, its slew at the
# slow corner and the gate if any.
set gates {}
foreach pin [get_pins -of_objects [get_cells * -filter {ref_name =~ fake*}] -filter {direction == input}] {
  if {[get_property $pin lib_pin_name] ni {clk wclk rclk}} continue
  set buffers {}
  set gate ""
  set load $pin
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter {direction == output}]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set gate $cell
      lappend gates $cell
      break
    }
    if {![string match BUF* $master] || [llength $buffers] == 3} break
    lappend buffers [get_full_name $cell]
    set load [get_pins -of_objects $cell -filter {direction == input}]
  }
  puts $report [format "pin   %-46s slew %6.1f ps  gate %-50s buffers %s" [get_full_name $pin] \
    [get_property $pin slew_max] [expr {$gate eq "" ? "none" : [get_full_name $gate]}] [join $buffers " "]]
}

# CLOCK-GATING SETUP
# The enable of each macro gate against the gate's own clock, at the slow corner.
foreach gate $gates {
  set path [find_timing_paths -to [get_pins -of_objects $gate -filter {lib_pin_name == ENA}] -path_delay max -scenes slow]
  if {$path eq ""} {
    puts $report [format "gate  %-52s no clock-gating check" [get_full_name $gate]]
    continue
  }
  puts $report [format "gate  %-52s setup %7.1f ps from %s" [get_full_name $gate] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# WORST PATHS
# The worst clock-gating check of a macro gate, the worst setup path and the worst hold path, pin by pin.
set worst_gate ""
foreach gate $gates {
  set path [find_timing_paths -to [get_pins -of_objects $gate -filter {lib_pin_name == ENA}] -path_delay max -scenes slow]
  if {$path ne "" && ($worst_gate eq "" || [get_property $path slack] < [get_property $worst_gate slack])} {
    set worst_gate $path
  }
}
close $report
if {$worst_gate ne ""} {
  report_checks -to [get_property $worst_gate endpoint] -path_delay max -scenes slow -fields {slew cap input_pin} \
    -digits 1 >> $::env(GATES_OUTPUT)
}
report_checks -path_delay max -scenes slow -fields {slew cap input_pin} -digits 1 >> $::env(GATES_OUTPUT)
report_checks -path_delay min -scenes fast -fields {slew cap input_pin} -digits 1 >> $::env(GATES_OUTPUT)
set report [open $::env(GATES_OUTPUT) a]

# HOLD AT THE SRAM INPUTS
set worst ""
foreach pin [get_pins -of_objects [get_cells * -filter {ref_name =~ fake*}] -filter {direction == input}] {
  if {[get_property $pin lib_pin_name] in {clk wclk rclk}} continue
  set path [find_timing_paths -to $pin -path_delay min -scenes fast]
  if {$path eq ""} continue
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
}
puts $report [format "hold  SRAM inputs at the fast corner worst %.1f ps at %s" \
  [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
set holds [llength [get_cells -quiet hold*]]
puts $report "hold  $holds hold buffers"
close $report
