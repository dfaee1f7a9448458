# GLOBAL PLACEMENT
# Timing-driven from the first run: the released grade's port option also turns the placer's timing
# and routability aims off.
set place_port_options {}

# CLOCK TREE
# The rows outside macros, halos and channels are about 9,600 um2, so the final cells fill about half
# of them, against a fifth in the released outline. The strip under the banks is held at 45 %, a
# little under the average, which leaves its gcells room for the banks' wires at the channel mouths;
# the spread keeps every bin at 60 % or less, under the 65 % at which single M2 edges overflowed in
# the released bank band.
set strip_cap 45
set spread_density 0.60
