# GLOBAL PLACEMENT
# The floorplan fixes every pin, and the placer's option that leaves ports to float also drops its timing
# and routability aims, so the grade places without it.
set place_port_options {}

# GLOBAL ROUTE
# With the scan enable tree held as built, the two outbound FIFOs' read enables (ren_in), fed from
# mbox_out_ready, read -1.5 ps of hold on global routes and -3.1 ps after routing, with 34.6 ps of
# setup on the same pins, so hold buffers there may leave setup 15 ps rather than 40. With that alone
# the flow read +3.9 ps there on global routes and +3.6 ps after routing, so hold keeps 10 ps in hand on
# global routes, as in the compact outline.
set grt_hold_setup_margin 15
set grt_hold_margin 10
