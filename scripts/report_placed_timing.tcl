# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
set block [ord::get_db_block]

# Count cells and area
set cells 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { ![$master isFiller] && [$master getType] ne "CORE_WELLTAP" && [$master getType] ne "ENDCAP_PRE" } {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_wns [worst_slack -min -corner fast]

set out [open $report w]
puts $out "placed cells: $cells"
puts $out [format "cell area um2: %.1f" $cell_area]
puts $out [format "macro area um2: %.1f" $macro_area]
puts $out [format "core area um2: %.1f" $core_area]
puts $out [format "utilization pct: %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "setup wns ps (slow): %.1f" $setup_wns]
puts $out [format "setup tns ps (slow): %.1f" $setup_tns]
puts $out [format "hold wns ps (fast): %.1f" $hold_wns]

# List the worst ten setup paths of all groups, start and end
set ends {}
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 10 \
               -endpoint_path_count 1 -sort_by_slack] {
  lappend ends [list [get_property $end slack] \
                  [get_full_name [get_property $end startpoint]] \
                  [get_full_name [get_property $end endpoint]]]
}
puts $out "\nworst setup paths at the slow corner (slack ps, start, end)"
foreach item [lrange [lsort -real -index 0 $ends] 0 9] {
  puts $out [format "%8.1f  %s  ->  %s" {*}$item]
}
puts $out ""
close $out

# Worst ten setup paths at the slow corner
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {capacitance slew fanout} -digits 1 >> $report
puts "Wrote $report"
