# A DEF needs the kit's LEF views first; a database holds its own.
if {[string match *.def $::env(CHECKS_DB)]} {
    set lefs $::env(PLATFORM_DIR)/lef
    read_lef $lefs/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $lefs/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
        read_lef $lefs/$macro.lef
    }
    read_def $::env(CHECKS_DB)
} else {
    read_db $::env(CHECKS_DB)
}
