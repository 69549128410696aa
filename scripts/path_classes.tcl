# Setup paths by class

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLASS_DB) $::env(CLASS_SDC)

# Take wires from the global route where the stage has one
if { $::env(CLASS_PARASITICS) eq "global_route" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Near-failing means within 5% of the core period
set period [get_property [get_clocks clk] period]
set near [expr {0.05 * $period}]

# Port groups by name pattern
set port_groups {
  {dispatch {dispatch_*}}
  {tload    {tload_*}}
  {preq     {preq_*}}
  {presp    {presp_*}}
  {lrd_req  {lrd_req_*}}
  {lrd_resp {lrd_resp_*}}
  {ring     {ring_in_* ring_out_*}}
  {scan     {scan_*}}
  {reset    {rst_n ring_rst_n}}
}

proc port_group { name } {
  foreach group $::port_groups {
    foreach pattern [lindex $group 1] {
      if { [string match $pattern $name] } {
        return [lindex $group 0]
      }
    }
  }
  utl::error FLW 590 "Port $name is in no port group."
}

# Kind of a path end: port, macro or register
proc end_kind { pin } {
  if { [llength [get_ports -quiet [get_full_name $pin]]] } {
    return port
  }
  set cell [get_property [get_property $pin instance] liberty_cell]
  if { [string match fake* [get_property $cell name]] } {
    return macro
  }
  return register
}

# Sort every endpoint's worst path at the slow corner into its class
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
             -endpoint_path_count 1 -slack_max $period -sort_by_slack]
set classes {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_kind [end_kind $start]
  set end_kind [end_kind $end]
  if { $end_kind eq "port" } {
    set class "[port_group [get_full_name $end]] out"
  } elseif { $start_kind eq "port" } {
    set class "[port_group [get_full_name $start]] in"
  } elseif { $end_kind eq "macro" } {
    set class "SRAM in"
  } elseif { $start_kind eq "macro" } {
    set class "SRAM out"
  } else {
    set class "register to register"
  }
  if { ![dict exists $classes $class] } {
    dict set classes $class [list 0 0 1e9 "" ""]
  }
  lassign [dict get $classes $class] failing near_failing worst worst_start worst_end
  if { $slack < 0 } {
    incr failing
  } elseif { $slack < $near } {
    incr near_failing
  }
  if { $slack < $worst } {
    set worst $slack
    set worst_start [get_full_name $start]
    set worst_end [get_full_name $end]
  }
  dict set classes $class [list $failing $near_failing $worst $worst_start $worst_end]
}

# Write the table, worst class first
set rows {}
dict for {class figures} $classes {
  lappend rows [list $class {*}$figures]
}
set out [open $::env(CLASS_REPORT) w]
puts $out [format "setup endpoints at the slow corner, %s, period %.0f ps, near: within %.0f ps" \
             $::env(CLASS_DB) $period $near]
puts $out [format "%-22s %8s %8s %10s  %s" class failing near worst "worst path"]
foreach row [lsort -real -index 3 $rows] {
  lassign $row class failing near_failing worst start end
  puts $out [format "%-22s %8d %8d %10.1f  %s -> %s" $class $failing $near_failing $worst $start $end]
}
puts $out [format "endpoints listed: %d" [llength $paths]]
close $out
puts "Wrote $::env(CLASS_REPORT)"
