# Supply check

source [file join [file dirname [info script]] upper_layer_rc.tcl]

global_connect
set block [ord::get_db_block]
set faults 0

# Check that every supply pin is on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected."
      incr faults
    }
  }
}

# Check that every supply net is one connected grid
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    puts "Grid of $net_name: $message"
    incr faults
  }
}

if { $faults > 0 } {
  utl::error FLW 530 "Unconnected supply: $faults faults."
}
puts "Supply: every supply pin connected, grids of VDD and VSS whole."
