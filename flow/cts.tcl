read_db $::env(FLOW_INPUT)
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/stage_report.tcl
source tools/layout_options.tcl
read_constraints
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 2.0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# BAND AND BANKS
set core_top [um [[$block getCoreArea] yMax]]
set band_bottom 1e9
set bank_left 1e9
set bank_right 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[um [$box yMax]] > $core_top - 1.0} {
    set band_bottom [expr {min($band_bottom, [um [$box yMin]])}]
  }
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank_left [expr {min($bank_left, [um [$box xMin]])}]
    set bank_right [expr {max($bank_right, [um [$box xMax]])}]
  }
}

# ROUTING ROOM UNDER THE BANKS
# The bank read mux packed the rows under the band to 75 %, where the banks' data wires leave
# their channels, and global routing overflowed there. The strip under the banks is capped and the
# placement spread again, by the design's settings (strip_depth, strip_cap, spread_density).
set strip [create_blockage -max_density $strip_cap \
  -region [list $bank_left [expr {$band_bottom - $halo - $strip_depth}] $bank_right [expr {$band_bottom - $halo}]]]

# Input buffers keep their places through this placement. A buffer between a pin and its loads
# costs the same wire length anywhere on the way, and the placement drew the mbox_out_ready
# buffer 16 um off its pin, which put that wire on the outside driver.
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend port_buffers $inst
    }
  }
}
global_placement -incremental -timing_driven -routability_driven -density $spread_density
foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
}

# SCAN ENABLE TREE
# The scan stitch holds the tree's buffers and nets against the resizer, but the placements move the
# buffers: one layout left the root at the west pin, 220 um from the farthest trunk, whose input then
# read 432 ps of slew at sign-off (limit 320). Each buffer goes back to the centre of its loads, leaves
# first, then trunks, then the root, before legalisation.
proc load_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    error "scan enable: [$inst getName] drives nothing"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
}
set tree_count 0
foreach pattern {{^scan_en_buffer_[0-9]+_[0-9]+$} {^scan_en_buffer_[0-9]+$} {^scan_en_buffer_root$}} {
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      load_centre $inst
      incr tree_count
    }
  }
}
puts "Scan enable: $tree_count tree buffers back at the centres of their loads"

# The strip also covers fixed end caps, which legalisation would refuse.
odb::dbBlockage_destroy $strip
detailed_placement

# SRAM CLOCK BUFFERS
# Left on core_clk, the SRAM clock pins would get a tree of their own, balanced apart from the
# registers. Each macro gets a buffer at the open end of its channel instead; the tree builder takes
# the buffer for a gate and balances it with the registers. A FIFO whose north end lies within the
# band's halo gets its buffer at the south end.
#
# A clock pin at the closed end of its channel has its own driver there since the floorplan (a
# sram_clock_driver cell, fixed on the channel's window row): the channel buffer then drives that
# driver's input, and the run up the channel becomes a net between two buffers, with a pin net of a
# few um.
#
# With macro_clock_gates set, a pin that a clock gate drives keeps its gate. The pin gets its own buffer
# as above, the gate drives that buffer and is moved beside it, on rows at the open end of the channel.
if {![info exists macro_clock_gates]} {
  set macro_clock_gates 0
}

# The input that the channel buffer takes over for a macro clock pin: the pin itself, or the input of
# its closed-end driver.
proc clock_input {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $iterm
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match sram_clock_driver_* [[$driver getInst] getName]]} {
      return [[$driver getInst] findITerm A]
    }
  }
  return $iterm
}

set macro_pins [dict create]
set gated_pins [dict create]
set closed_end_drivers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      set input [clock_input $iterm]
      set gate NULL
      if {$macro_clock_gates && [$input getNet] ne "NULL"} {
        foreach driver [[$input getNet] getITerms] {
          if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate [$driver getInst]
          }
        }
      }
      if {$input ne $iterm} {
        [$input getInst] setDoNotTouch 0
        lappend closed_end_drivers [$input getInst]
      }
      $input disconnect
      if {$gate ne "NULL"} {
        dict lappend gated_pins [$gate getName] [list $iterm $input]
      } else {
        dict lappend macro_pins [$inst getName] [list $iterm $input]
      }
    }
  }
}

# The first pin's place decides the buffer's: beside the pin's x, at the channel's open end. Each entry
# of pins is a macro clock pin and the input that the buffer drives for it.
proc channel_buffer {pins source_net} {
  set box [[[lindex $pins 0 0] getInst] getBBox]
  set pin_box [[lindex $pins 0 0] getBBox]
  set x [um [$pin_box xMin]]
  if {[um [$box yMin]] > $::band_bottom - 1.0} {
    set y [expr {$::band_bottom - $::halo - 0.3}]
  } elseif {[um [$box yMax]] + 2.0 * $::halo + 0.6 < $::band_bottom} {
    set y [expr {[um [$box yMax]] + $::halo + 0.3}]
  } else {
    set y [expr {[um [$box yMin]] - $::halo - 0.6}]
  }
  set index [llength $::sram_buffers]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "sram_clock_buffer_$index"]
  $buffer setSourceType TIMING
  $buffer setLocation [expr {round(($x - 0.6) * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block "sram_clock_$index"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [lindex $pin 1] connect $net
  }
  lappend ::sram_buffers $buffer
  lappend ::sram_nets $net
  return [list $x $y]
}

set clock_net [[$block findBTerm core_clk] getNet]
set sram_buffers {}
set sram_nets {}
dict for {name pins} $macro_pins {
  lassign [channel_buffer $pins $clock_net] x y
  puts [format "Clock tree: %s clocked from a buffer at (%.1f, %.1f)" $name $x $y]
}

dict for {gate_name pins} $gated_pins {
  set gate [$block findInst $gate_name]
  lassign [channel_buffer $pins [[$gate findITerm GCLK] getNet]] x y
  $gate setLocation [expr {round(($x - 2.4) * $dbu)}] [expr {round($y * $dbu)}]
  puts [format "Clock tree: %s/%s clocked from %s through a buffer at (%.1f, %.1f)" \
    [[[lindex $pins 0 0] getInst] getName] [join [lmap pin $pins {[[lindex $pin 0] getMTerm] getName}] ,] $gate_name $x $y]
}

foreach driver $closed_end_drivers {
  $driver setDoNotTouch 1
}
puts "Clock tree: [llength $closed_end_drivers] macro clock pins driven from the closed end of their channel"

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -apply_ndr none \
  {*}$cts_own_options
foreach buffer $sram_buffers {
  set_dont_touch [$buffer getName]
}

# CLOCK ROUTING RULES
# Trunk nets (no register among their loads) are kept on M5 to M7 at double width and spacing.
# Leaf nets keep the default rule for pin access. The SRAM clock nets run the length of their
# channel and get triple width for slew at the pin.
create_ndr -name clock_double -width {M1:M4 *1 M5:M7 *2 M8:M9 *1} -spacing {M1:M4 *1 M5:M7 *2 M8:M9 *1}
create_ndr -name clock_triple -width {M1:M4 *1 M5:M7 *3 M8:M9 *1} -spacing {M1:M4 *1 M5:M7 *2 M8:M9 *1}
set ruled 0
foreach port {core_clk fabric_clk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        set leaf 1
      }
    }
    if {!$leaf && [llength [$net getBTerms]] == 0} {
      assign_ndr -ndr clock_double -net [$net getName]
      incr ruled
    }
  }
}
foreach net $sram_nets {
  assign_ndr -ndr clock_triple -net [$net getName]
}
puts "Clock tree: $ruled trunk nets on the double-width rule, [llength $sram_nets] SRAM clock nets on the triple-width rule"

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints

# TIMING REPAIR
# The placement estimate prices the SRAM clock nets at a plain M5 width, twice their routed
# delay on the triple-width rule, so the macros' clock reads 20 ps late here. Hold at the SRAM
# inputs is left to the global-route stage, whose estimate follows the rule. The setup repair
# mends hold too, so the exception is in place before it: without it, the respun frozen design
# took three hold buffers onto mbox_out_ready's stem for the FIFO read enables.
set sram_inputs {}
foreach pin [get_pins -of_objects [get_cells * -filter {ref_name =~ fake*}] -filter {direction == input}] {
  if {[get_property $pin lib_pin_name] ni {clk wclk rclk}} {
    lappend sram_inputs $pin
  }
}
set_false_path -hold -to $sram_inputs
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

# A hold margin just under 0 mends the ends that miss and pads none that meet; the margin for the
# wires to come is kept on global routes. The setup margin keeps hold buffers off a stem that a
# late path shares with a hold-critical branch, such as the FIFO read enables and the out-pointer
# gate's enable behind mbox_out_ready.
repair_timing -hold -hold_margin -1 -setup_margin 50 -max_buffer_percent 40
unset_path_exceptions -hold -to $sram_inputs

# LEGALISATION
global_connect
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_cts -out_file $::env(FLOW_REPORTS)/4_cts_tree.txt
stage_summary 4_cts

write_db $::env(FLOW_OUTPUT)
