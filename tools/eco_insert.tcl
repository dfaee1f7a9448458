# Synthesis of the logic that the ECO inserts, with the settings of synth.tcl. Inputs come from
# tools/eco.mk through the environment.

set_thread_count $::env(THREADS)

foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -index_errors -top vfe_eco_insert $::env(ECO_INSERT_RTL)
link_design vfe_eco_insert
# The constraints are sourced as script commands rather than read with read_sdc, which only warns
# about a command that fails (SDC-002) and goes on. Here such a command is an error and stops the run.
source $::env(ECO_INSERT_SDC)
set_timing_derate -late 1.10 -cell_delay

synthesize -effort high
write_netlist $::env(ECO_INSERT_NETLIST)
report_results
report_checks -group_path_count 5 -format full
