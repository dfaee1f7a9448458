read_db $::env(FLOW_INPUT)
set platform $::env(PLATFORM_DIR)
set views $::env(FLOW_OUTPUT)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}

# ONE CORNER
# A session with several corners loaded gave the fast model the slow clock to output, so each
# corner's model comes from a session of its own. The SRAM views are typical and serve both.
set process [dict get {slow SS fast FF} $corner]
foreach flavour {L R SL} {
  set vt ${flavour}VT
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

# PARASITICS
# The kit has one set of extraction rules, so both corners' files hold the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# TIMING MODEL
# The constraints come without their set_driving_cell lines: the model would otherwise count the
# input driver into every arc, the clock port's too, and the top would read hold too well.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# ABSTRACT AND SOUTH PIN ORDER
# Written once, in the slow session. The pin list runs west to east, one pin a line: position,
# name, layer and x in um.
if {$corner eq "slow"} {
  write_abstract_lef $views/$design.lef

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set south {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMin] == [[$block getDieArea] yMin]} {
        set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] $layer]
      }
    }
  }
  set handle [open $views/${design}_south_pins.txt w]
  set position 0
  foreach pin [lsort -integer -index 0 $south] {
    lassign $pin x name layer
    incr position
    puts $handle [format "%4d %-24s %s %9.3f" $position $name $layer [expr {double($x) / $dbu}]]
  }
  close $handle
  puts "Views: [llength $south] south pins"
}
