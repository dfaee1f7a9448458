read_db $::env(FLOW_INPUT)
set platform $::env(PLATFORM_DIR)

# FAST CORNER ALONE
# One corner in the session, as sign-off times it. scan_en is left free as in the flow, so the
# scan paths count.
foreach flavour {L R SL} {
  set vt ${flavour}VT
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
}
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_spef [file rootname $::env(FLOW_INPUT)].spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set block [ord::get_db_block]
set margin 6.0

# HOLD CHAINS
# Hold buffers in series form one chain, judged by the worst hold path through its last buffer.
proc hold_buffer {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

proc loads {inst} {
  set found {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

set chains {}
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [hold_buffer [$driver getInst]] && [llength [loads [$driver getInst]]] == 1} continue
  set chain [list $inst]
  while {[llength [set next [loads [lindex $chain end]]]] == 1 && [hold_buffer [lindex $next 0]]} {
    lappend chain [lindex $next 0]
  }
  lappend chains $chain
}

# CLASSES
# An SRAM pin or a scan input names the class by the endpoint, an input port by the startpoint.
proc path_class {start end} {
  set inst [$::block findInst [get_full_name [get_property $end instance]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    regexp {/([a-z]+)_in(\[\d+\])?$} [get_full_name $end] -> kind
    return "SRAM [dict get {addr address raddr address waddr address wd data wdata data wmask data
      ce control we control ren control wen control} $kind]"
  }
  if {[string match */SI [get_full_name $end]]} {
    return "scan input"
  }
  if {[get_property $start is_port]} {
    return "port input"
  }
  if {[get_property $end is_port]} {
    return "port output"
  }
  return "register to register"
}

proc clock_pin {pin} {
  set inst [get_full_name [get_property $pin instance]]
  foreach name {CLK clk rclk wclk} {
    set clock [get_pins -quiet $inst/$name]
    if {$clock ne ""} {
      return $clock
    }
  }
  return ""
}

# PATHS
# Skew is the capture register's late clock arrival less the launch register's early one; a port
# path launches at its input delay's reference register. Check is the required time less the late
# capture arrival (hold time and uncertainty, less the common-path credit), data the path's delay
# from the launch clock without the chain's buffers. Spare counts the chain's buffers that the
# path could lose and keep the margin.
set table [dict create]
set detail [open $::env(FLOW_OUTPUT).tsv w]
puts $detail [join {class buffers buffer_ps slack_ps skew_ps check_ps data_ps spare start end} \t]
foreach chain $chains {
  set names [lmap inst $chain {$inst getName}]
  set path [lindex [find_timing_paths -through [get_pins [lindex $names end]/Y] -path_delay min] 0]
  if {$path eq ""} {
    dict lappend table unconstrained [list [llength $chain] 0.0 0.0 0.0 0.0 0]
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  if {![get_property $start is_port]} {
    set launch [get_property [clock_pin $start] arrival_min_rise]
  }
  set capture $launch
  if {[set pin [clock_pin $end]] ne ""} {
    set capture [get_property $pin arrival_max_rise]
  }
  set arrival [get_property [lindex $points end] arrival]
  set required [get_property [lindex $points end] required]

  set buffered 0.0
  set previous 0.0
  foreach point $points {
    set time [get_property $point arrival]
    set pin [get_property $point pin]
    if {[get_property $pin lib_pin_name] eq "Y" && [get_full_name [get_property $pin instance]] in $names} {
      set buffered [expr {$buffered + $time - $previous}]
    }
    set previous $time
  }

  set slack [expr {$arrival - $required}]
  set skew [expr {$capture - $launch}]
  set check [expr {$required - $capture}]
  set data [expr {$arrival - $launch - $buffered}]
  set each [expr {$buffered / [llength $chain]}]
  set spare [expr {min([llength $chain], max(0, int(($slack - $margin) / $each)))}]
  set class [path_class $start $end]
  dict lappend table $class [list [llength $chain] $buffered $skew $check $data $spare]
  puts $detail [join [list $class [llength $chain] [format %.1f $buffered] [format %.1f $slack] [format %.1f $skew] \
    [format %.1f $check] [format %.1f $data] $spare [get_full_name $start] [get_full_name $end]] \t]
}
close $detail

# SUMMARY
# Means over the chains in ps. Skewed counts the buffers on paths with over 10 ps of skew.
set report [open $::env(FLOW_OUTPUT) w]
puts $report [format "%-22s %6s %7s %6s %7s %6s %6s %6s %7s" class chains buffers spare buffer skew check data skewed]
set totals [dict create chains 0 buffers 0 spare 0]
foreach class [lsort [dict keys $table]] {
  set entries [dict get $table $class]
  set count [llength $entries]
  set buffers 0
  set spare 0
  set skewed 0
  set sums {0.0 0.0 0.0 0.0}
  foreach entry $entries {
    lassign $entry length buffered skew check data unused
    incr buffers $length
    incr spare $unused
    if {$skew > 10.0} {
      incr skewed $length
    }
    set sums [lmap sum $sums value [list $buffered $skew $check $data] {expr {$sum + $value}}]
  }
  puts $report [format "%-22s %6d %7d %6d %7.1f %6.1f %6.1f %6.1f %7d" $class $count $buffers $spare \
    {*}[lmap sum $sums {expr {$sum / $count}}] $skewed]
  dict incr totals chains $count
  dict incr totals buffers $buffers
  dict incr totals spare $spare
}
puts $report [format "%-22s %6d %7d %6d" total {*}[dict values $totals]]
close $report
puts [exec cat $::env(FLOW_OUTPUT)]
