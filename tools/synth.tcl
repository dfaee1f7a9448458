# Synthesis of vfe with gatesyn. Inputs come from tools/flow.mk through the environment.

set top $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir $out_dir/reports

set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells first, since the first file sets the time unit (ps); the SRAM views are in ns.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the floorplan swaps for SDFH.
# Scan flops and clock gates come only from the floorplan step and the RTL's own instances.
set_dont_use $::env(DONT_USE_CELLS)

# DESIGN RULES
# Registers pair by name with the RTL, so the equivalence proofs and scan swap see every flop of the text.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL
# SYNTH_PARAMETERS (name=value ...) serves the sizing trials of the tracker depth only.
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        read_rtl -parameter $parameter
    }
}
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis aims 5% beyond the layout's late derate, as room for wires and placement.
set_timing_derate -late 1.10 -cell_delay

# BUILD
# High effort took the first netlist from 16,348 to 15,819 cells at the same clock, in half a minute.
synthesize -effort high -stages $out_dir/stages

# NETLIST AND REPORTS
write_netlist $::env(SYNTH_NETLIST)

report_results
report_results > $out_dir/reports/synth_results.txt
report_cell_usage -flat > $out_dir/reports/synth_cells.txt
report_checks -group_path_count 20 -format full > $out_dir/reports/synth_paths.txt
report_checks -group_path_count 500 -format end > $out_dir/reports/synth_endpoints.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
