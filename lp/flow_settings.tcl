# GLOBAL PLACEMENT
# Timing-driven placement, as for the 1 GHz grade: the option that leaves ports to float also drops the
# placer's timing and routability aims.
set place_port_options {}

# DETAILED PLACEMENT
# Legalisation moved two repair cells of a bank address path into the north-east corner (-337.5 ps
# placed); a second repair from the legal places read +117.8 ps.
set place_repair_again 1

# CLOCK TREE
# Each gated macro keeps its gate ahead of its channel buffer.
set macro_clock_gates 1
