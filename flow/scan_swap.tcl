set swap_block [ord::get_db_block]
set swapped 0
set unswapped [dict create]

# Each DFFHQN size has an SDFH twin with the same QN function; the extra SE and SI pins
# stop an in-place master swap, so the flop is rebuilt under its own name.
foreach inst [$swap_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} $master_name -> size flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "no SDFHx${size}_ASAP7_75t_$flavour for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $swap_block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![string match SDFH* $master_name]} {
    dict incr unswapped $master_name
  }
}

puts "Scan swap: $swapped flops now SDFH"
dict for {master count} $unswapped {
  puts "  kept $count $master"
}
