# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# M9 straps come in VDD/VSS pairs, so one pitch puts both nets over a macro at once. The
# block's supply pins are the M9 straps, where the chip's bumps land. M8 carries no straps:
# under an M8 strap of one net the stacks to the other net's rails and macro stripes are cut
# off, which raised the worst drop from 2.1% to 4.0%.
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core_grid -layers {M1 M2}

# VIA STACKS
# Cuts closer than 0.114 um break the V6 spacing rule and the V8 rule in the stacks. Six columns
# keep the wrong-way pads on M3, M5 and M7 near 0.6 um, under M7's 0.64 um limit and no even
# multiple of a least width. The generated M5-M6 via rule allows one cut only, which made V5 the
# stacks' largest resistance, so V5 is arrayed from the technology's fixed via instead.
set stack_options {-cut_pitch 0.114 -max_columns 6 -dont_use_vias M6_M5}
add_pdn_connect -grid core_grid -layers {M2 M9} {*}$stack_options

# MACRO GRID
# Each macro's M4 supply stripes take via stacks from the M9 straps that cross it. No halo, so
# that the M9 straps run on unbroken over the macros and their channels.
define_pdn_grid -name macro_grid -macro -cells $macro_masters -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {M4 M9} {*}$stack_options

pdngen
