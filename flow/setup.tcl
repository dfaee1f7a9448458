set platform $::env(PLATFORM_DIR)
set threshold_flavours {L R SL}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}

set_thread_count 8

# PHYSICAL LIBRARIES
# A stage that starts from a saved database already holds the technology and the cells.
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $threshold_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# TIMING LIBRARIES, SLOW CORNER
foreach flavour $threshold_flavours {
  set vt ${flavour}VT
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

# CELLS KEPT OUT OF REPAIR
# As in synthesis: the x4 flop has no scan twin, fractional sizes crowd the pins, and RVT is
# read only for the clock gate that the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG* *_ASAP7_75t_R}

# WIRE PARASITICS
source $platform/setRC.tcl

# The platform's clock estimate is for thin wires; the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# The platform leaves the supply layers without resistance, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PER-DESIGN SETTINGS
# The released grade's values, which a design's own file in FLOW_SETTINGS can replace.
set place_port_options {-skip_io}

# Under the bank band the released rows are a fifth full on the whole, so a 12 um strip is capped
# at 40 % and the placement spread again to half the row area at most before the clock tree.
set strip_depth 12.0
set strip_cap 40
set spread_density 0.50
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
