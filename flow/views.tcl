read_db $::env(FLOW_INPUT)
set platform $::env(PLATFORM_DIR)
set views $::env(FLOW_OUTPUT)
set design $::env(DESIGN)
set origin "written by make views from $::env(FLOW_INPUT)"
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}

# The router's writers start a file with their own name and version. Each view names its
# generator and database instead, so that the committed copies say where they came from.
proc stamp_view {file comment {pattern ""} {replacement ""}} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  regsub {^(#|/\*) generated-by:[^\n]*\n(# libraries:[^\n]*\n)?} $text "" text
  if {$pattern ne ""} {
    regsub -all -line $pattern $text $replacement text
  }
  set handle [open $file w]
  puts -nonewline $handle "$comment\n$text"
  close $handle
}

# LIBRARIES
# A constraints session loads both corners, so that the port registers' mean clock arrival is
# taken at each of them. A model session loads one corner alone: with several loaded, the fast
# model took the slow clock to output. The SRAM views are typical and serve both.
set corners $::env(VIEW_CORNERS)
set macro_libraries {}
foreach master $macro_masters {
  lappend macro_libraries $platform/lib/NLDM/$master.lib
}
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  set libraries($corner) {}
  foreach flavour {L R SL} {
    set vt ${flavour}VT
    foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                    OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                    SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
      lappend libraries($corner) $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
}
foreach library $macro_libraries {
  read_liberty $library
}
if {[llength $corners] > 1} {
  foreach corner $corners {
    define_scene $corner -liberty [concat $libraries($corner) $macro_libraries]
  }
}

# PARASITICS
# The database's own extraction. The kit has one set of extraction rules, so it serves both corners.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

# HAND-OFF CONSTRAINTS
# The project's constraints take their port delays from the sign-off's helper, which names the
# register nearest the mean clock arrival. write_sdc resolves that to a plain -reference_pin on the
# register's clock pin, and the clocks are written propagated. With two corners loaded it names the
# slow library of each driving cell, which a session at the fast corner lacks, so the library is
# dropped and the cell is found in whichever corner is loaded.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_sdc $::env(SDC_FILE)

  foreach clock {core_clk fabric_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    foreach corner $corners {
      puts [format "Views: %s %s mean arrival %.1f ps at %s, reference %s" \
              $mode $clock [mean_clock_arrival $clock $corner] $corner [get_full_name $reference]]
    }
  }
  write_sdc -digits 4 $views/${design}_$mode.sdc
  stamp_view $views/${design}_$mode.sdc "# Constraints of mode $mode for $design, $origin" \
    {^set_driving_cell -library \S+ } "set_driving_cell "
  exit
}

# TIMING MODEL
# The model reads the hand-off constraints without their set_driving_cell lines: it would otherwise
# count the input driver into every arc, the clock port's too, and the top would read hold too well.
set corner [lindex $corners 0]
read_sdc $::env(SDC_FILE)
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
stamp_view $views/${design}_$corner.lib "/* Timing model of $design at the $corner corner, $origin */"

# ABSTRACT AND SOUTH PIN ORDER
# Written once, in the slow session. The pin list runs west to east, one pin a line: position,
# name, layer and x in um.
if {$corner eq "slow"} {
  write_abstract_lef $views/$design.lef
  stamp_view $views/$design.lef "# Abstract of $design, $origin"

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
  puts $handle "# South-edge pins of $design from west to east (position, name, layer, x in um), $origin"
  set position 0
  foreach pin [lsort -integer -index 0 $south] {
    lassign $pin x name layer
    incr position
    puts $handle [format "%4d %-24s %s %9.3f" $position $name $layer [expr {double($x) / $dbu}]]
  }
  close $handle
  puts "Views: [llength $south] south pins"
}
