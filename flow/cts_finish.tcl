# Clock tree finish and timing repair

source $::env(FLOW_DIR)/clock_trunk.tcl

# Mean latency of a clock's registers at one corner, midway between early
# and late, from every step-th register
proc mean_latency { clock corner step } {
  set sum 0.0
  set count 0
  set index 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_property [$pin instance] liberty_cell] name]
    if { [string match ICG* $master] || [string match fake* $master] || [incr index] % $step != 0 } {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if { [regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Delay the ring_clk tree until it is 5 ps or more behind the clk tree at each
# corner. In scan shift both clocks time scan_en from the mean arrival of
# their registers, and sign-off checks each copy's hold at every SE pin. A
# ring tree that ends early would start the ring copy ahead of the clk
# registers' own, which the flow's hold cut between the clocks hides, so
# the later tree is the ring's. The ring registers' SE pins then see the
# earlier clk copy, which the constraints give the repair.
set block [ord::get_db_block]
set ring_pin [$block findBTerm ring_clk]
set pin_box [$ring_pin getBBox]
set dbu [$block getDbUnitsPerMicron]
set delay_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set delay_y 3.0
proc ring_lag {} {
  set lag 1e9
  foreach corner {slow fast} {
    set lag [expr {min($lag, [mean_latency ring_clk $corner 1] - [mean_latency clk $corner 10])}]
  }
  return $lag
}
estimate_parasitics -placement
set lag [ring_lag]
set delays 0
while { $lag < 5.0 && $delays < 30 } {
  set ring_net [get_full_name [get_nets -of_objects [get_ports ring_clk]]]
  set delay [insert_buffer -buffer_cell BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG) -net $ring_net \
               -location [list $delay_x $delay_y] -buffer_name ring_clk_delay -net_name ring_clk_delay]
  set_dont_touch $delay
  incr delays
  estimate_parasitics -placement
  set lag [ring_lag]
}
foreach corner {slow fast} {
  puts [format "Clock tree: ring_clk at %.1f ps, clk at %.1f ps (%s), after %d delay buffers" \
          [mean_latency ring_clk $corner 1] [mean_latency clk $corner 10] $corner $delays]
}

# Reorder the scan chains by clock leaf
source $::env(FLOW_DIR)/scan_order.tcl
detailed_placement

# Read the constraints again, so that the port budgets count from the
# built tree's mean arrival, then repair setup and hold
set ::clock_tree_built 1
source $::env(BTI_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
