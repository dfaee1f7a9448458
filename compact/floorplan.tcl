source [file dirname [info script]]/../flow/setup.tcl

read_verilog $::env(FLOW_INPUT)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/../flow/floorplan_procs.tcl

# OUTLINE
# The rows were fixed at the first floorplan that met the check (471 rows from 3,917 um2 of cells
# and 17,088 um2 of macros at 65%); the count derived from this netlist is only printed.
outline 0.65 471
find_block_macros

# NORTH BAND
# All six pairs stay in the band, flush with the north and west core edges: the width comes from
# the pair pitch alone, so there is no end channel and no queue pair to move out.
set channel 7.0
set joint 2.0
set halo 2.0
lassign [master_size [lindex $banks 0]] macro_width band_height
set pair_width [expr {2.0 * $macro_width + $channel}]
set band_width [expr {6.0 * $pair_width + 5.0 * $joint}]
if {$band_width > $core_width} {
  error [format "a %.2f um band does not fit the %.2f um core" $band_width $core_width]
}
puts [format "North band: %.2f of %.2f um, %.1f um channels, %.1f um joints, %.2f um spare at the east end, queue pair in the band" \
  $band_width $core_width $channel $joint [expr {$core_width - $band_width}]]

set pairs [list \
  [list [list $desc $attr_wr] $attr_w1c] \
  [list [lindex $banks 0] [lindex $banks 1]] \
  [list [lindex $banks 2] [lindex $banks 3]] \
  [list [lindex $banks 4] [lindex $banks 5]] \
  [list [lindex $banks 6] [lindex $banks 7]] \
  [list [lrange $queues 0 1] [lrange $queues 2 3]]]

set channels {}
set mouths {}
set joints {}
set band_bottom $core_top
set x $core_left
foreach pair $pairs {
  lassign $pair west east
  lassign [place_pair $west $east $x $channel] box bottom
  lappend channels $box
  lappend mouths [list [lindex $box 0] [lindex $box 2]]
  set band_bottom [expr {min($band_bottom, $bottom)}]
  set x [expr {[lindex $box 2] + $macro_width}]
  lappend joints [expr {$x + $joint / 2.0}]
  set x [expr {$x + $joint}]
}
set joints [lrange $joints 0 end-1]

# POWER STRAPS
# Re-pitched to this band's pair pitch, as in the released grid, so that every band macro has a whole
# strap pair over it at the same place.
strap_grid [expr {$pair_width + $joint}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    check_strap_pair [$inst getName] [um [[$inst getBBox] xMin]] [lindex [master_size $inst] 0]
  }
}

# PINS
set group_spans [place_south_pins]
place_west_pins [expr {$band_bottom - $halo - 4.0}] [expr {$core_bottom + 4.0}]

# MAILBOX FIFOS
# Each facing pair stands under the band joint nearest its pins, between the two channel mouths
# beside it and a halo clear of both, so that no macro blocks a mouth where its pins drop into the
# rows. Within that window the pair is centred between two strap pairs, as far east as allowed.
# The port band is cut to 10 um under the FIFOs.
set port_band 10.0
lassign [master_size [lindex $mbox_out 0]] fifo_width
set fifo_bottom [expr {$core_bottom + ceil(($port_band + $halo) / $row_height) * $row_height}]
set fifo_span [expr {2.0 * $fifo_width + $channel}]
foreach group {mbox_out_ mbox_in_} pair [list $mbox_out $mbox_in] {
  lassign [dict get $group_spans $group] left right
  set pins_centre [expr {($left + $right) / 2.0}]
  set joint_x [lindex $joints 0]
  foreach candidate $joints {
    if {abs($candidate - $pins_centre) < abs($joint_x - $pins_centre)} {
      set joint_x $candidate
    }
  }
  set window_left $core_left
  set window_right $core_right
  foreach mouth $mouths {
    lassign $mouth mouth_left mouth_right
    if {$mouth_right < $joint_x} {
      set window_left [expr {max($window_left, $mouth_right + $halo)}]
    } elseif {$mouth_left > $joint_x} {
      set window_right [expr {min($window_right, $mouth_left - $halo)}]
    }
  }
  set middle [strap_midpoint [expr {$window_right - $fifo_span / 2.0}]]
  while {$middle + $fifo_span / 2.0 > $window_right} {
    set middle [expr {$middle - $strap_pitch}]
  }
  if {$middle - $fifo_span / 2.0 < $window_left} {
    error [format "no strap midpoint puts the %s FIFO pair between the mouths at %.2f and %.2f um" $group $window_left $window_right]
  }
  set west_x [expr {$middle - $channel / 2.0 - $fifo_width}]
  set east_x [expr {$middle + $channel / 2.0}]
  lappend channels [place_fifo_pair $pair $west_x $east_x $fifo_bottom]
  puts [format "FIFO pair %s: x %.2f to %.2f um under the joint at %.2f um, pins centred at %.2f um, window %.2f to %.2f um" \
    $group $west_x [expr {$east_x + $fifo_width}] $joint_x $pins_centre $window_left $window_right]
}

# CLEARANCE UNDER THE MOUTHS
foreach mouth $mouths {
  lassign $mouth mouth_left mouth_right
  set blocked_at $core_bottom
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[um [$box yMax]] < $band_bottom - 1e-3 && [um [$box xMin]] < $mouth_right + $halo && [um [$box xMax]] > $mouth_left - $halo} {
      set blocked_at [expr {max($blocked_at, [um [$box yMax]])}]
    }
  }
  puts [format "Mouth at x %.2f to %.2f um: %.2f um of rows clear below the band" $mouth_left $mouth_right [expr {$band_bottom - $halo - $blocked_at}]]
}

fix_macros

# SCAN FLOPS, TAPS, GRID
source [file dirname [info script]]/../flow/scan_swap.tcl

insert_taps $halo

# CLOSED-END CLOCK DRIVERS AND CHANNEL BLOCKAGES
block_channels [clock_windows $channels $halo]

source [file dirname [info script]]/../flow/pdn.tcl

source [file dirname [info script]]/density.tcl
region_report

write_db $::env(FLOW_OUTPUT)
