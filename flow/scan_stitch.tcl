# Scan stitch by location

source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc port_net { port_name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if { $bterm eq "NULL" } {
    utl::error FLW 560 "The netlist has no port $port_name."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "${port_name}_net"]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output port from a chain's last flip-flop through a buffer
# of its own. The port's old driver, a constant, is removed.
proc drive_port { port_name from_net location } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if { $bterm eq "NULL" } {
    utl::error FLW 561 "The netlist has no port $port_name."
  }
  set old_net [$bterm getNet]
  if { $old_net ne "NULL" } {
    foreach iterm [$old_net getITerms] {
      if { [$iterm isOutputSignal] && ![regexp {^(TIE|BUF|INV)} [[[$iterm getInst] getMaster] getName]] } {
        utl::error FLW 562 "Port $port_name is driven by logic, not by a constant."
      }
    }
    $bterm disconnect
    remove_dead_driver $old_net
  }

  set stem [string map {[ _ ] ""} $port_name]
  set net [odb::dbNet_create $block "${stem}_scan"]
  $bterm connect $net
  set buffer_master [[ord::get_db] findMaster [lindex $::env(BTI_SCAN_BUFFER) 0]]
  set buffer [odb::dbInst_create $block $buffer_master "${stem}_scan_buffer"]
  [$buffer findITerm [lindex $::env(BTI_SCAN_BUFFER) 1]] connect $from_net
  [$buffer findITerm [lindex $::env(BTI_SCAN_BUFFER) 2]] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# Order the flip-flops of one chain along a U: up the west half of its
# strip and down the east half, row band by row band, alternating in x.
proc u_order { units positions } {
  if { [llength $units] == 0 } {
    return {}
  }
  set xs {}
  foreach unit $units {
    lappend xs [lindex [dict get $positions [lindex $unit 0]] 0]
  }
  set xs [lsort -integer $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set band [expr {round(5.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set west {}
  set east {}
  foreach unit $units {
    lassign [dict get $positions [lindex $unit 0]] x y
    set row [expr {$y / $band}]
    if { $x < $middle } {
      set sense [expr {$row % 2 == 0 ? $x : -$x}]
      lappend west [list $row $sense $unit]
    } else {
      set sense [expr {$row % 2 == 0 ? -$x : $x}]
      lappend east [list [expr {-$row}] $sense $unit]
    }
  }
  set ordered {}
  foreach half [list $west $east] {
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
      lappend ordered {*}[lindex $item 2]
    }
  }
  return $ordered
}

# Build one chain: connect SI pins along the order, then the ports
proc stitch { name in_port out_port flops } {
  set block [ord::get_db_block]
  set previous [port_net $in_port]
  foreach flop_name $flops {
    set flop [$block findInst $flop_name]
    set scan_input [$flop findITerm SI]
    if { [$scan_input getNet] ne "NULL" } {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $flop]
  }
  set last [$block findInst [lindex $flops end]]
  drive_port $out_port $previous [scan_location $last]
  puts "Scan chain $name: $in_port -> $out_port, [llength $flops] flip-flops"
}

# Collect the scan flip-flops and their clock domains. The timer's names
# lack the escapes of the database's, so both are compared without them.
set ring_registers {}
foreach cell [all_registers -clock ring_clk -edge_triggered] {
  dict set ring_registers [string map {\\ ""} [get_full_name $cell]] 1
}
set core_registers {}
foreach cell [all_registers -clock clk -edge_triggered] {
  dict set core_registers [string map {\\ ""} [get_full_name $cell]] 1
}
set scan_set {}
set positions {}
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDFH} [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  dict set scan_set $name 1
  dict set positions $name [scan_location $inst]
  set plain [string map {\\ ""} $name]
  if { [dict exists $ring_registers $plain] } {
    lappend ring_flops $name
  } elseif { [dict exists $core_registers $plain] } {
    lappend core_flops $name
  } else {
    utl::error FLW 563 "Scan flip-flop $name is clocked by neither clk nor ring_clk."
  }
}

# Core chains: cut the die into strips of equal flip-flop count
set chain_count $::env(BTI_SCAN_CHAINS)
set units {}
foreach unit [make_units $core_flops $scan_set] {
  lappend units [list [lindex [dict get $positions [lindex $unit 0]] 0] $unit]
}
set units [lsort -integer -index 0 $units]
set target [expr {double([llength $core_flops]) / $chain_count}]
set chain 0
set count 0
set strip {}
set chains {}
foreach item $units {
  set unit [lindex $item 1]
  lappend strip $unit
  incr count [llength $unit]
  if { $count >= ($chain + 1) * $target - 0.5 && $chain < $chain_count - 1 } {
    lappend chains $strip
    set strip {}
    incr chain
  }
}
lappend chains $strip

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for { set i 0 } { $i < $chain_count } { incr i } {
  set flops [u_order [lindex $chains $i] $positions]
  stitch "core$i" "scan_in\[$i\]" "scan_out\[$i\]" $flops
  puts $chain_file "chain core$i scan_in\[$i\] scan_out\[$i\] [llength $flops] $flops"
}

# Ring chain
set flops [u_order [make_units $ring_flops $scan_set] $positions]
stitch ring scan_ring_in scan_ring_out $flops
puts $chain_file "chain ring scan_ring_in scan_ring_out [llength $flops] $flops"
close $chain_file

# Fail on an unconstrained endpoint once the chains are in
if { ![check_setup -verbose -unconstrained_endpoints] } {
  utl::error FLW 564 "The constraints leave endpoints unconstrained after the scan stitch."
}
