read_db $::env(FLOW_INPUT)
source flow/setup.tcl
source flow/scenes.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
read_constraints
set reports $::env(FLOW_REPORTS)
set stem [file rootname $::env(FLOW_OUTPUT)]

# VIEWS
# The fillers of the ECO database stay as they are; none is placed or removed here.
set fillers {}
foreach flavour $threshold_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
check_placement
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
