# Hand-off timing model and parasitics of one corner

read_db $::env(HANDOFF_DB)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# Read this corner's libraries alone. With several corners loaded, the
# fast model would take the slow corner's clock-to-output.
set key [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($key) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# Extract and write the corner's parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $out/bti_$corner.spef
puts "Hand-off: wrote $out/bti_$corner.spef"
read_spef $out/bti_$corner.spef

# Take the hand-off constraints without the input driving cell, which the
# model would count into every arc
set handoff_sdc [open $::env(HANDOFF_SDC)]
set text [string map {"\\\n" ""} [read $handoff_sdc]]
close $handoff_sdc
set model_sdc $work/model_$corner.sdc
set sdc [open $model_sdc w]
foreach line [split $text "\n"] {
  if { ![string match "set_driving_cell *" $line] } {
    puts $sdc $line
  }
}
close $sdc
read_sdc $model_sdc

# Report the corner's worst slack, which at the ports is set by the
# ideal input edges, then write the model
puts [format "Hand-off: %s setup %.1f ps, hold %.1f ps, inputs without a driving cell" $corner \
        [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name bti_$corner -cell_name bti $out/bti_$corner.lib
puts "Hand-off: wrote $out/bti_$corner.lib"
