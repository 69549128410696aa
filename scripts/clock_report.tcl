# Clock tree report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_DB) $::env(CLOCK_FLOW_SDC)
set mode $::env(CLOCK_MODE)
set report $::env(CLOCK_REPORT)

# Extract, read the mode's constraints against the built tree, then the
# parasitics again, so that the port loads are timed with them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/clock_report_$mode.spef
write_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Latency of a clock pin in one corner: early and late of the rising edge
proc pin_latency { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text "\n"] {
    if { [regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late] } {
      return [list $early $late]
    }
  }
  return ""
}

proc summary { values } {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

# Registers of a clock and its macro clock pins; clock gates are no sinks
proc clock_sinks { clock } {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_property [$pin instance] liberty_cell] name]
    if { ![string match ICG* $master] && ![string match fake* $master] } {
      lappend registers $pin
    }
  }
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter {is_clock==1}] {
      if { [get_full_name [get_property $pin clocks]] eq $clock } {
        lappend macros $pin
      }
    }
  }
  return [list $registers $macros]
}

# Registers on port paths, whose spread sign-off judges; scan enable and
# the resets have no port budget
set inputs {}
foreach port [all_inputs -no_clocks] {
  if { [get_full_name $port] ni {scan_en rst_n ring_rst_n} } {
    lappend inputs $port
  }
}
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

set out [open $report w]
puts $out "mode $mode"
puts $out [format "%-9s %-5s %-10s %6s %8s %8s %8s %8s %8s" \
             clock corner sinks count min_ps mean_ps max_ps skew_ps port_dev_ps]
foreach clock {clk ring_clk} {
  lassign [clock_sinks $clock] registers macros
  foreach corner {slow fast} {
    set late {}
    set mids {}
    set port_mids {}
    foreach pin $registers {
      set latency [pin_latency $pin $corner]
      if { $latency eq "" } {
        continue
      }
      lassign $latency early latest
      lappend late $latest
      set mid [expr {($early + $latest) / 2.0}]
      lappend mids $mid
      if { [dict exists $port_cells [get_full_name [$pin instance]]] } {
        lappend port_mids $mid
      }
    }
    lassign [summary $late] count low mean high
    set mid_mean [lindex [summary $mids] 2]
    set deviation 0.0
    foreach mid $port_mids {
      set deviation [expr {max($deviation, abs($mid - $mid_mean))}]
    }
    set line [format "%-9s %-5s %-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" \
                $clock $corner registers $count $low $mean $high [expr {$high - $low}] $deviation]
    puts $out $line
    puts "Clock report: $line"
    if { [llength $macros] > 0 } {
      set offsets {}
      set late {}
      foreach pin $macros {
        lassign [pin_latency $pin $corner] early latest
        lappend late $latest
        lappend offsets [expr {$mid_mean - ($early + $latest) / 2.0}]
      }
      lassign [summary $late] count low mean high
      lassign [summary $offsets] - lead_low - lead_high
      set line [format "%-9s %-5s %-10s %6d %8.1f %8.1f %8.1f %8.1f   lead %.1f to %.1f" \
                  $clock $corner macros $count $low $mean $high [expr {$high - $low}] $lead_low $lead_high]
      puts $out $line
      puts "Clock report: $line"
    }
  }
}

# Hold at the macro inputs over all corners, and the hold buffers in front
# of them
set worst ""
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter {direction == input}] {
    if { [get_property $pin is_clock] } {
      continue
    }
    set slack [get_property $pin slack_min]
    if { $slack ne "" && $slack < 1e20 && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter {direction == output}] 0]
    while { $driver ne "" && [string match hold* [get_full_name [$driver instance]]] } {
      incr buffers
      set input [lindex [get_pins -of_objects [$driver instance] -filter {direction == input}] 0]
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $input] -filter {direction == output}] 0]
    }
  }
}
puts $out ""
puts $out [format "macro inputs: worst hold slack %.1f ps, %d hold buffers in front of them" $worst $buffers]
puts "Clock report: macro inputs, worst hold slack $worst ps, $buffers hold buffers"

# Hold of the paths from scan_en at each corner in scan shift, both copies of
# it together; the functional mode holds it at 0
puts $out ""
foreach corner [expr {$mode eq "shift" ? {slow fast} : {}}] {
  set path [lindex [find_timing_paths -path_delay min -from [get_ports scan_en] -corner $corner \
                      -group_path_count 1 -sort_by_slack] 0]
  if { $path eq "" } {
    utl::error FLW 592 "No hold path from scan_en at the $corner corner."
  }
  set line [format "scan_en hold, %s corner: %.1f ps to %s" $corner [get_property $path slack] \
              [get_full_name [get_property $path endpoint]]]
  puts $out $line
  puts "Clock report: $line"
}

# The timer's own skew between registers joined by paths
puts $out ""
foreach corner {slow fast} {
  foreach check {-setup -hold} {
    puts $out "report_clock_skew $check, $corner corner"
    with_output_to_variable text [list report_clock_skew $check -scenes $corner -digits 1]
    puts $out $text
  }
}
close $out
puts "Wrote $report"
