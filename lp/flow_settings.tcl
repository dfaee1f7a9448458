# GLOBAL PLACEMENT
# Timing-driven placement, as for the 1 GHz grade: the option that leaves ports to float also drops the
# placer's timing and routability aims.
set place_port_options {}

# CLOCK TREE
# Each gated macro keeps its gate ahead of its channel buffer.
set macro_clock_gates 1
