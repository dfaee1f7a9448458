set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(FLOW_INPUT)

# Cells, macros and blockages; the supply layers would hide the placement. A routed picture
# names the signal layers to show in IMAGE_LAYERS.
set shown [expr {[info exists ::env(IMAGE_LAYERS)] ? $::env(IMAGE_LAYERS) : {}}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {$layer ni $shown} {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -width $width {*}$options $::env(FLOW_OUTPUT)
