# TIMING SCENES
# From the clock tree on, setup is repaired at the slow corner and hold at the fast one in one
# session. The SRAM views are typical only and serve both.
set slow_libraries {}
set fast_libraries {}
foreach flavour $threshold_flavours {
  set vt ${flavour}VT
  foreach pattern [list AO_${vt}_%_nldm_211120.lib.gz INVBUF_${vt}_%_nldm_220122.lib.gz \
                     OA_${vt}_%_nldm_211120.lib.gz SEQ_${vt}_%_nldm_220123.lib SIMPLE_${vt}_%_nldm_211120.lib.gz] {
    lappend slow_libraries $platform/lib/NLDM/asap7sc7p5t_[string map {% SS} $pattern]
    lappend fast_libraries $platform/lib/NLDM/asap7sc7p5t_[string map {% FF} $pattern]
  }
}
set macro_libraries {}
foreach master $macro_masters {
  lappend macro_libraries $platform/lib/NLDM/$master.lib
}

foreach library $fast_libraries {
  read_liberty $library
}
define_scene slow -liberty [concat $slow_libraries $macro_libraries]
define_scene fast -liberty [concat $fast_libraries $macro_libraries]

# CONSTRAINTS
# The functional constraints hold scan_en at 0, which hides the hold paths into the scan inputs
# and, in shift, every register behind a clock gate (a gate with SE held at 1 passes no edge in
# the timer). The flow leaves scan_en free so that repair covers both modes. Its own paths are
# false here, because both modes hold it constant.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
