# Routed timing under the kit update's wire capacitance

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set label $::env(SCALED_LABEL)
set report $::env(SCALED_REPORT)

# Read the update's layer estimates
if { $label eq "scaled" } {
  source $::env(SCALED_LAYER_RC)
}

# Extract, read the functional constraints against the built tree, then
# the parasitics again for each corner
puts "Scaled timing: extracting with the $label rules $::env(SCALED_RULES)"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SCALED_RULES)
set spef $::env(RESULTS_DIR)/timing_$label.spef
write_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SCALED_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set out [open $report w]
puts $out "$label wire capacitance, mode func"
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set tns [total_negative_slack -max -corner $corner]
  set under_margin 0
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 40] {
    incr under_margin
  }
  set line [format "%-5s setup %7.1f ps  tns %8.1f ps  endpoints under 40 ps %5d  hold %6.1f ps" \
              $corner $setup $tns $under_margin $hold]
  puts $out $line
  puts "Scaled timing: $line"
}

# List the worst setup paths by start and end
puts $out "\nworst setup paths at the slow corner (slack ps, start, end)"
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10 \
                -endpoint_path_count 1 -sort_by_slack] {
  puts $out [format "%8.1f  %s  ->  %s" [get_property $path slack] \
               [get_full_name [get_property $path startpoint]] \
               [get_full_name [get_property $path endpoint]]]
}

# Worst path in full
puts $out "\nworst setup path at the slow corner"
with_output_to_variable text [list report_checks -path_delay max -corner slow -fields {capacitance slew fanout} -digits 1]
puts $out $text
close $out
puts "Wrote $report"
