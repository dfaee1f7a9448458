read_db $::env(FLOW_INPUT)
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/stage_report.tcl
set ::clock_tree_built 1
read_constraints
set reports $::env(FLOW_REPORTS)
set stem [file rootname $::env(FLOW_OUTPUT)]

# FILLERS
# Plain fillers only, in each threshold flavour so that every gap takes its neighbours' implant.
# Decap cells placed after routing can break spacing to the wires.
set fillers {}
foreach flavour $threshold_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# VIEWS
# Database, DEF and netlist are written before extraction, which drops the router's patches.
write_db $::env(FLOW_OUTPUT)
write_def $stem.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $stem.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef
stage_summary 6_final
report_clock_skew -scenes slow > $reports/6_final_skew.txt
report_clock_skew -hold -scenes fast >> $reports/6_final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > $reports/6_final_limits.txt
