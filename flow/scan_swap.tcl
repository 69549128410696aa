# Scan flip-flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if { $enable_port eq "NULL" } {
  utl::error FLW 540 "The netlist has no scan_en port."
}
set enable_net [$enable_port getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap each DFFHQN for the SDFH of the same drive and threshold voltage.
# The master has other pins, so the instance is made anew under its old
# name and the old one is removed.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix] } {
    if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^ICG} $master_name] } {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_$suffix"]
  if { $scan_master eq "NULL" } {
    utl::error FLW 541 "No scan master SDFHx${drive}_$suffix for [$inst getName]."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  incr swapped
}

puts "Scan swap: $swapped flip-flops now SDFH, [llength $kept] other registers kept."
foreach item $kept {
  puts "  not scanned: $item"
}
