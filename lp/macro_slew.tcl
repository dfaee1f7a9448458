read_db $::env(FLOW_INPUT)
set platform $::env(PLATFORM_DIR)

# TYPICAL CORNER
# The sign-off reads clock slew at TT, so the macro clock pins are read there, alone in the session.
foreach flavour {L R SL} {
  set vt ${flavour}VT
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(GATES_SPEF)

# MACRO CLOCK PINS
set report [open $::env(GATES_OUTPUT) a]
set worst 0.0
foreach pin [get_pins -of_objects [get_cells * -filter {ref_name =~ fake*}] -filter {direction == input}] {
  if {[get_property $pin lib_pin_name] ni {clk wclk rclk}} continue
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  puts $report [format "slew  %-46s %6.1f ps at TT" [get_full_name $pin] $slew]
}
puts $report [format "slew  worst macro clock pin at TT %.1f ps" $worst]
close $report
