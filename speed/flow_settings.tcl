# GLOBAL PLACEMENT
# The floorplan fixes every pin, and the placer's option that leaves ports to float also drops its timing
# and routability aims, so the grade places without it.
set place_port_options {}
