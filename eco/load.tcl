# ECO session start

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB_IN)
set ::eco_block [ord::get_db_block]
set ::eco_step_start [clock seconds]

# Kit update's banned cells, and the platform's bars
set ::eco_banned [dict create]
set banned_file [open $::env(ECO_BANNED)]
foreach line [split [read $banned_file] "\n"] {
  set line [string trim $line]
  if { $line ne "" && [string index $line 0] ne "#" } {
    dict set ::eco_banned $line 1
  }
}
close $banned_file
if { [dict size $::eco_banned] == 0 } {
  error "ECO: no banned cell in $::env(ECO_BANNED)"
}
set_dont_use $::env(DONT_USE_CELLS)
set dont_use_file [open $::env(ECO_DONT_USE)]
set patterns [lsearch -all -inline -not -regexp [split [string trim [read $dont_use_file]] "\n"] {^#|^$}]
close $dont_use_file
set barred [get_lib_cells -quiet $patterns]
if { [llength $barred] == 0 } {
  error "ECO: no library cell matches the patterns of $::env(ECO_DONT_USE)"
}
set_dont_use $barred
puts "ECO: [dict size $::eco_banned] banned cells, [llength $barred] library cells barred from repair"

# Wire values of the update for estimates; extraction takes the scaled rules
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/upper_layer_rc.tcl
source $::env(ECO_LAYER_RC)

# Extract with the scaled rules and time each corner on it. The constraints
# are read between two reads of the parasitics, so that the port budgets
# count from the mean clock arrival on the extracted tree.
proc eco_extract { label } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  set spef $::env(ECO_DIR)/$label.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  if { ![info exists ::eco_sdc_read] } {
    set ::clock_tree_built 1
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    set ::eco_sdc_read 1
  }
}

# Worst slack at each corner, in the log and the step's report
proc eco_report_slack { label } {
  set report [open $::env(ECO_DIR)/slack.txt a]
  foreach corner {slow fast} {
    set line [format "%-8s %-5s setup %7.1f ps  tns %8.1f ps  hold %6.1f ps  tns %8.1f ps" $label $corner \
                [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
                [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts "ECO: $line"
    puts $report $line
  }
  close $report
}

# Every signal net with its pins and their shapes' extent; a cell of the
# same footprint leaves a net as it was
proc eco_net_state {} {
  set state [dict create]
  foreach net [$::eco_block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$iterm getBBox]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Nets whose pins changed since an earlier state; their wires are redone
# when the ECO is routed
proc eco_write_touched { before file } {
  set after [eco_net_state]
  set out [open $file w]
  set count 0
  dict for {name pins} $after {
    if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
      puts $out $name
      incr count
    }
  }
  close $out
  puts "ECO: $count nets touched, listed in $file"
}

# Legalize the given cells with every other cell locked, so that only
# they move
proc eco_legalize { movable } {
  set locked {}
  foreach inst [$::eco_block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $movable {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

# Route again the nets listed in a file: their wires go, global routing
# takes them up incrementally, and detailed routing joins them to the rest
proc eco_route { touched label } {
  set file [open $touched]
  set names [split [string trim [read $file]] "\n"]
  close $file
  global_route -start_incremental
  set count 0
  foreach name $names {
    set net [$::eco_block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  global_route -end_incremental
  puts "ECO: routing $count nets of $touched"
  detailed_route -output_drc $::env(ECO_DIR)/${label}_drc.rpt -verbose 1

  # Stop on a net left without wire
  set open {}
  foreach net [$::eco_block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend open [$net getName]
    }
  }
  if { [llength $open] > 0 } {
    error "ECO: [llength $open] nets without wire after routing: [lrange $open 0 9]"
  }
}

# One round of repair: limits, setup and hold under the parasitics read,
# with the clock tree held, then the changed cells legalized; writes the
# nets that it touched
proc eco_repair_round { touched } {
  if { ![info exists ::eco_clock_held] } {
    set clock_cells {}
    foreach net [$::eco_block getNets] {
      if { [$net getSigType] eq "CLOCK" } {
        set_dont_touch [get_nets -quiet [$net getName]]
        foreach iterm [$net getITerms] {
          if { [$iterm isOutputSignal] } {
            lappend clock_cells [[$iterm getInst] getName]
          }
        }
      }
    }
    set clock_cells [lsort -unique $clock_cells]
    set_dont_touch [get_cells $clock_cells]
    puts "ECO: clock tree held, [llength $clock_cells] cells"
    set ::eco_clock_held 1
  }

  set nets_before [eco_net_state]
  set masters_before [dict create]
  foreach inst [$::eco_block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  repair_design {*}$::env(ECO_DESIGN_ARGS)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_SETUP_ARGS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)

  # Legalize the new and resized cells with all others locked
  set movable {}
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters_before $name]
         || [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
      lappend movable $inst
    }
  }
  puts "ECO: [llength $movable] cells added or resized by the repair"
  eco_legalize $movable
  eco_write_touched $nets_before $touched
}

# Whether the worst slack meets the margins at both corners
proc eco_timing_met {} {
  foreach corner {slow fast} {
    if { [worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0 } {
      return 0
    }
  }
  return 1
}

# Write the step's database and its run time
proc eco_finish { database } {
  write_db $database
  set seconds [expr {[clock seconds] - $::eco_step_start}]
  set times [open $::env(ECO_DIR)/seconds.txt a]
  puts $times "[file rootname [file tail $database]] $seconds"
  close $times
  puts "ECO: wrote $database in $seconds s"
}
