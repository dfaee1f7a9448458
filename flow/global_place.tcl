read_db $::env(FLOW_INPUT)
source [file dirname [info script]]/setup.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M5-M7

# Target density is the platform's usual 0.60: the rest of each bin is kept for the clock tree,
# repair and hold buffers, and the ECO reserve.
global_placement -timing_driven -routability_driven {*}$place_port_options -density 0.60

write_db $::env(FLOW_OUTPUT)
