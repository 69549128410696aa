# Hold repair on the routed layout

# Extract the routed wires and time both corners on them. The constraints are
# read between two reads of the parasitics, so that the port budgets count
# from the mean clock arrival on the extracted tree.
proc routed_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  source $::env(BTI_SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc routed_slack { label } {
  puts [format "Routed hold: %s: setup %.1f ps (slow), hold %.1f ps (fast)" $label \
          [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

# Insert a buffer in front of each register or macro pin short of the margin
# at the fast corner, unless its setup slack at the slow corner could not pay
# for it. The repair before routing aimed at a larger margin on estimated
# wires, and the routed clock tree still takes several picoseconds off a few
# endpoints. Output ports keep their port buffers as drivers. Their budgets
# count from a reference register that this session picks over both corners
# and sign-off picks a corner at a time, so sign-off alone judges them.
set margin $::env(BTI_ROUTED_HOLD_MARGIN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inserted 0
for { set round 1 } { $round <= 3 } { incr round } {
  routed_extract
  routed_slack "round $round"
  set paths [find_timing_paths -path_delay min -corner fast -slack_max $margin \
               -group_path_count 1000 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    break
  }

  # Buffer the short endpoints
  global_route -start_incremental
  set changed {}
  set placed {}
  foreach path $paths {
    set pin [$path pin]
    set name [get_full_name $pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    set hold [sta::time_sta_ui [$path slack]]
    set setup [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1]
    if { [llength $setup] > 0 } {
      set setup [sta::time_sta_ui [[lindex $setup 0] slack]]
      if { $setup < $::env(BTI_ROUTED_HOLD_SETUP) } {
        puts [format "Routed hold: %s left at %.1f ps, setup %.1f ps" $name $hold $setup]
        continue
      }
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend changed [$iterm getNet]
    set buffer [insert_buffer -buffer_cell $::env(BTI_ROUTED_HOLD_CELL) -load_pins [list $pin] \
                  -location [list $x $y] -buffer_name hold_routed -net_name hold_routed_net]
    set inst [$block findInst [get_full_name $buffer]]
    lappend placed $inst
    lappend changed [$iterm getNet]
    incr inserted
    puts [format "Routed hold: %s at %.1f ps, buffered by %s" $name $hold [$inst getName]]
  }
  if { [llength $placed] == 0 } {
    global_route -end_incremental
    break
  }

  # Legalize the new buffers with every other cell held
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $placed $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Route the changed nets again
  foreach net [lsort -unique $changed] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}
routed_extract
routed_slack "end, $inserted buffers"
set short 0
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                -group_path_count 1000 -endpoint_path_count 1] {
  if { ![[$path pin] is_top_level_port] } {
    incr short
  }
}
puts "Routed hold: $short register or macro pins stay short of $margin ps"
