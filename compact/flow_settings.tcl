# GLOBAL PLACEMENT
# Timing-driven from the first run: the released grade's port option also turns the placer's timing
# and routability aims off.
set place_port_options {}

# CLOCK TREE
# The rows outside macros, halos and channels are 9,730 um2, and the cells after the tree fill about
# 47 % of them, against a fifth in the released outline. The placer fills a capped bin to no more than
# about the cap times its target, so the strip under the banks is capped at 75 % under a target of
# 0.60, which leaves it near the average and sheds fewer cells into the port band, where the input
# registers need room for their hold buffers. At a cap of 45 % the strip fell to 23 % and the port
# band rose to 62 %. A target of 0.55 spread the cells further and lengthened a clock-gate enable
# path past its budget.
set strip_cap 75
set spread_density 0.60

# GLOBAL ROUTE
# With 6 ps of hold in hand on global routes, routing took an outbound FIFO's write data (wdata_in[40])
# to +1.9 ps in the flow and -0.7 ps at sign-off in the respun outline, so hold keeps 10 ps here.
set grt_hold_margin 10
