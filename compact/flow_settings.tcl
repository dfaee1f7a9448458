# GLOBAL PLACEMENT
# Timing-driven from the first run: the released grade's port option also turns the placer's timing
# and routability aims off.
set place_port_options {}

# CLOCK TREE
# The rows outside macros, halos and channels are 9,730 um2, and the cells after the tree fill about
# 47 % of them, against a fifth in the released outline. The placer fills a capped bin to about the cap
# times its target, so a strip capped at 75 % under a target of 0.55 ends near 41 %, a little under the
# average, and sheds no cells into the port band, whose input registers need room for their hold
# buffers. The target leaves 8 points over that average for hold repair and stays under the 65 % at
# which single M2 edges overflowed in the released bank band.
set strip_cap 75
set spread_density 0.60
