source [file dirname [info script]]/setup.tcl

read_verilog $::env(FLOW_INPUT)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/floorplan_procs.tcl

# OUTLINE
# The outline was derived from the cell area at RTL freeze (526 rows from 3,887.3 um2 of cells at
# commit 24e945c) and is fixed since; the derived count is only printed, and the placed-design check
# holds the starting utilisation to 52%.
outline 0.52 526
find_block_macros

# NORTH BAND
# West to east: descriptor and attributes, four bank pairs, queue pair; flush with the north
# and west core edges, so the end channel lies at the east end beside the queue pair.
set channel 8.0
set halo 2.0
lassign [master_size [lindex $banks 0]] macro_width band_height
set pair_width [expr {2.0 * $macro_width + $channel}]
set end_channel_min 14.0
set band_width [expr {6.0 * $pair_width + 5.0 * $halo}]
set queues_in_band [expr {$core_width - $band_width >= $end_channel_min}]
if {!$queues_in_band} {
  set band_width [expr {5.0 * $pair_width + 4.0 * $halo}]
}
set band_bottom [expr {$core_bottom + floor(($core_top - $band_height - $core_bottom) / $row_height) * $row_height}]
puts [format "North band: %.2f of %.2f um, end channel %.2f um, queue pair %s" $band_width $core_width \
  [expr {$core_width - $band_width}] [expr {$queues_in_band ? "in the band" : "moved to the south-east"}]]

set pairs [list \
  [list [list $desc $attr_wr] $attr_w1c] \
  [list [lindex $banks 0] [lindex $banks 1]] \
  [list [lindex $banks 2] [lindex $banks 3]] \
  [list [lindex $banks 4] [lindex $banks 5]] \
  [list [lindex $banks 6] [lindex $banks 7]]]
if {$queues_in_band} {
  lappend pairs [list [lrange $queues 0 1] [lrange $queues 2 3]]
}

set channels {}
set x $core_left
foreach pair $pairs {
  lassign $pair west east
  set box [lindex [place_pair $west $east $x $channel] 0]
  lappend channels $box
  set x [expr {[lindex $box 2] + $macro_width + $halo}]
}

# POWER STRAPS
# M9 straps come in VDD/VSS pairs at a third of the macro pair pitch, and the mailbox macros are
# placed onto a pair. The straps are 2 um wide, the deck's largest M9 width, because a FIFO's whole
# current runs along one strap of each net to the feed points; the pair keeps its 5.2 um.
strap_grid [expr {$pair_width + $halo}]

# PINS
set group_spans [place_south_pins]
place_west_pins [expr {$band_bottom - $halo - 4.0}] [expr {$core_bottom + 4.0}]

# MAILBOX FIFOS
# Two facing pairs behind their own pins, lifted clear of the port band. Sign-off's drop analysis
# feeds each macro at the middle of its M4 stripes, so the stripe from the middle to the nearest
# strap of each net counts. The FIFOs of a pair stand 16.36 um apart, more than the strap pitch,
# so each facing pair is centred between two neighbouring strap pairs: both FIFOs then stand
# 0.94 um off the centre of their own pair, and both nets' straps stay near the middle.
set port_band 15.0
lassign [master_size [lindex $mbox_out 0]] fifo_width
set fifo_bottom [expr {$core_bottom + ceil(($port_band + $halo) / $row_height) * $row_height}]
foreach group {mbox_out_ mbox_in_} pair [list $mbox_out $mbox_in] {
  lassign [dict get $group_spans $group] left right
  set middle [strap_midpoint [expr {($left + $right) / 2.0}]]
  set west_x [expr {$middle - $channel / 2.0 - $fifo_width}]
  set east_x [expr {$middle + $channel / 2.0}]
  lappend channels [place_fifo_pair $pair $west_x $east_x $fifo_bottom]
  set fifo_east [expr {$east_x + $fifo_width}]
}

# QUEUE PAIR OUTSIDE THE BAND
if {!$queues_in_band} {
  set queue_height [lindex [master_size [lindex $queues 0]] 1]
  set west_x [expr {$core_right - $pair_width}]
  set top [expr {$fifo_bottom + 2.0 * $queue_height}]
  place_column [lrange $queues 0 1] $west_x $top MY
  place_column [lrange $queues 2 3] [expr {$west_x + $macro_width + $channel}] $top R0
  lappend channels [list [expr {$west_x + $macro_width}] $fifo_bottom [expr {$west_x + $macro_width + $channel}] $top]
}

fix_macros

# SCAN FLOPS, TAPS, GRID
source [file dirname [info script]]/scan_swap.tcl

insert_taps $halo

# CLOSED-END CLOCK DRIVERS AND CHANNEL BLOCKAGES
block_channels [clock_windows $channels $halo]

source [file dirname [info script]]/pdn.tcl

write_db $::env(FLOW_OUTPUT)
