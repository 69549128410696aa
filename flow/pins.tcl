# Pin constraint

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

proc bus { name first last } {
  set bits {}
  for { set i $first } { $i <= $last } { incr i } {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# Pins go on M5 tracks (pitch 0.048, offset 0.012)
proc on_track { x } {
  return [format %.3f [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]]
}

proc put_pins { names x step y } {
  set block [ord::get_db_block]
  foreach name $names {
    if { [$block findBTerm $name] eq "NULL" } {
      utl::error FLW 510 "Pin constraint names $name, which the netlist lacks."
    }
    place_pin -pin_name $name -layer M5 -location [list [on_track $x] $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# North edge, west to east: local read, dispatch window, adapter window, term load
set local_read [concat lrd_req_valid lrd_req_ready [bus lrd_req_data 0 19] \
                  lrd_resp_valid lrd_resp_ready [bus lrd_resp_data 0 127]]
set dispatch [concat [bus dispatch_data 0 511] dispatch_valid dispatch_ready]
set adapter [concat preq_valid preq_ready [bus preq_data 0 39] \
               presp_valid presp_ready [bus presp_data 0 127]]
set term_load [concat tload_valid tload_ready [bus tload_data 0 127]]
set north [concat $local_read $dispatch $adapter $term_load]

# Keep five tracks between neighbours; the row is centred on the edge.
set north_step 0.24
set north_x [expr {($die_w - ([llength $north] - 1) * $north_step) / 2.0}]
put_pins $north $north_x $north_step $die_h
puts "North edge: [llength $north] pins from x = [on_track $north_x]"

# South edge: clock in the middle, then reset and scan enable to the west
set middle [expr {$die_w / 2.0}]
put_pins clk $middle 0 0
put_pins {rst_n scan_en} [expr {$middle - 2.4}] -1.2 0

# South edge: each core chain's ends under its own eighth of the die
set chains $::env(BTI_SCAN_CHAINS)
for { set i 0 } { $i < $chains } { incr i } {
  set x [expr {($i + 0.5) * $die_w / $chains}]
  put_pins [list "scan_in\[$i\]" "scan_out\[$i\]"] [expr {$x - 0.24}] 0.48 0
}

# South edge, between two chains' pin pairs east of the middle: ring station pins
set ring [concat ring_clk ring_rst_n scan_ring_in scan_ring_out \
            ring_in_valid [bus ring_in_data 0 31] ring_out_valid [bus ring_out_data 0 31]]
put_pins $ring [expr {$middle + 0.09 * $die_w}] 0.24 0

# Every port must have a place by now
foreach bterm [$block getBTerms] {
  set placed 0
  foreach pin [$bterm getBPins] {
    if { [$pin getPlacementStatus] ne "NONE" } {
      set placed 1
    }
  }
  if { !$placed && [$bterm getSigType] ni {POWER GROUND} } {
    utl::error FLW 511 "Port [$bterm getName] has no place in the pin constraint."
  }
}
