# Release 1.2.1 ECO, step 5: incremental global route and repair

source $::env(ECO_SCRIPTS)/load.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl

# Routing layers and reserves of the flow's global route
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/route_prepare.tcl

# Nets of the start with their pins
set start_nets [dict create]
set handle [open $::env(ECO_DIR)/start_nets.txt]
while { [gets $handle line] >= 0 } {
  dict set start_nets [lindex $line 0] [lindex $line 1]
}
close $handle
set start [dict create]
foreach name [eco_start_cells] {
  dict set start $name 1
}

# Nets whose pins differ from the start's
proc touched_nets {} {
  set names {}
  dict for {name pins} [eco_net_state] {
    if { ![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne $pins } {
      lappend names $name
    }
  }
  return $names
}

# Hold every start cell in its place (the repair's own legalization moves
# dont_touch cells, but not locked ones), every clock net and every start net that the patch
# left as it was, so that repair works on the patch's cells and nets alone
proc hold_start {} {
  set touched [dict create]
  foreach name [touched_nets] {
    dict set touched $name 1
  }
  set held_cells 0
  set held_nets 0
  foreach inst [$::eco_block getInsts] {
    if { [dict exists $::start [$inst getName]] } {
      $inst setDoNotTouch 1
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
      }
      incr held_cells
    }
  }
  foreach net [$::eco_block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getSigType] eq "CLOCK" || ![dict exists $touched [$net getName]] } {
      $net setDoNotTouch 1
      incr held_nets
    }
  }
  puts "ECO: $held_cells start cells and $held_nets nets held, [dict size $touched] nets free"
}

# Free the held nets into endpoints short of the hold margin at the fast
# corner. The patch's new loads on the clock tree move leaf arrivals, so a
# start link can lose hold that only a buffer on its own net gives back.
proc free_hold_nets {} {
  set paths [find_timing_paths -path_delay min -corner fast -slack_max $::env(ECO_HOLD_MARGIN) \
               -group_path_count 10000 -endpoint_path_count 1]
  set freed [dict create]
  foreach path $paths {
    set iterm [sta::sta_to_db_pin [$path pin]]
    if { $iterm eq "NULL" || $iterm eq "" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" || ![$net isDoNotTouch] } {
      continue
    }
    $net setDoNotTouch 0
    dict set freed [$net getName] 1
  }
  puts "ECO: [llength $paths] endpoints short of [set ::env(ECO_HOLD_MARGIN)] ps of hold,\
    [dict size $freed] held nets into them freed"
}

proc release_start {} {
  foreach inst [$::eco_block getInsts] {
    $inst setDoNotTouch 0
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  foreach net [$::eco_block getNets] {
    $net setDoNotTouch 0
  }
}

# Route again the nets whose pins changed since a state: their wires go,
# and global routing takes them up incrementally. Detailed routing then
# joins them to the rest.
set ::routed [dict create]
proc reroute { before } {
  set count 0
  dict for {name pins} [eco_net_state] {
    if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
      set net [$::eco_block findNet $name]
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      dict set ::routed $name 1
      incr count
    }
  }
  return $count
}

# Drop the global route's congestion markers. A route that ends with no edge
# over capacity stores none and writes the earlier route's markers into its
# report, so each route must start from none.
proc clear_markers {} {
  set category [$::eco_block findMarkerCategory "Global route"]
  if { $category ne "NULL" } {
    odb::dbMarkerCategory_destroy $category
  }
}

# Edges over capacity that the last global route left, from its markers
proc overflow_edges {} {
  set category [$::eco_block findMarkerCategory "Global route"]
  if { $category eq "NULL" } {
    return 0
  }
  return [$category getMarkerCount]
}

proc route_patch { label } {
  clear_markers
  global_route -start_incremental
  set count [reroute $::start_nets]
  global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion_$label.rpt
  puts "ECO: $label: $count nets routed again"
}

# One round of repair on global-route estimates, with the changed cells
# legalized and their nets routed again inside the incremental route
proc repair_round { label } {
  set masters [dict create]
  foreach inst [$::eco_block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set before [eco_net_state]
  clear_markers
  global_route -start_incremental
  hold_start
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_SETUP_ARGS)
  free_hold_nets
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)
  release_start
  eco_moved_start "$label repaired"
  set movable {}
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
      if { [dict exists $::start $name] } {
        error "ECO: repair changed start cell $name"
      }
      lappend movable $inst
    }
  }
  puts "ECO: $label: [llength $movable] cells added or resized by the repair"
  if { [llength $movable] > 0 } {
    eco_legalize $movable
  }
  eco_moved_start "$label legalized"
  set count [reroute $before]
  global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion_$label.rpt
  puts "ECO: $label: $count nets routed again"
}

proc estimate { label } {
  estimate_parasitics -global_routing
  if { ![info exists ::eco_sdc_read] } {
    eco_read_sdc
    estimate_parasitics -global_routing
  }
  eco_report_slack $label
}

# First route of the patch, then repair on its estimates and route again.
# Detailed routing follows in a session of its own (detail.tcl), in which the
# wires of every other net are held.
route_patch patch
estimate patch_grt
repair_round repair

# Further incremental passes while edges stay over capacity: each takes up the
# nets around the congestion again
set pass 1
while { [overflow_edges] > 0 && $pass <= $::env(ECO_OVERFLOW_PASSES) } {
  clear_markers
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion_pass.rpt
  puts "ECO: pass $pass over the congestion: [overflow_edges] edges over capacity"
  incr pass
}
puts "ECO: [overflow_edges] edges over capacity after the repair and [expr {$pass - 1}] further passes"
estimate repair_grt
set out [open $::env(ECO_DIR)/routed_nets.txt w]
puts $out [join [lsort [dict keys $::routed]] "\n"]
close $out
write_def $::env(ECO_DIR)/5_route.def
eco_finish $::env(ECO_DIR)/5_route.odb
