# Hand-off constraints of one mode

read_db $::env(HANDOFF_DB)
set mode $::env(HANDOFF_MODE)
set work $::env(HANDOFF_WORK)

# Read the slow and fast libraries, the corners that the flow times
define_corners slow fast
foreach corner {slow fast} key {WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES} {
  foreach lib [concat $::env($key) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

# Extract and read the parasitics before the constraints, so that each
# port budget counts from the built tree's mean arrival with its wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
set spef $work/constraints_$mode.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Write the constraints as the timer holds them, every budget a number
set raw $work/constraints_$mode.sdc
write_sdc -digits 4 $raw

# Drop the slow library's name from the driving cells and the list of
# loaded libraries, so that the file reads at any corner
set raw_file [open $raw]
set text [read $raw_file]
close $raw_file
set out [open $::env(HANDOFF_SDC_OUT) w]
puts $out "# bti $mode-mode constraints with resolved port budgets, written by make handoff from [file tail $::env(HANDOFF_SDC)]"
foreach line [split [string map {"\\\n" ""} [string trimright $text "\n"]] "\n"] {
  if { [string match "# libraries:*" $line] } {
    continue
  }
  if { [string match "set_driving_cell *" $line] } {
    regsub { -library \S+} $line {} line
  }
  puts $out $line
}
close $out
puts "Hand-off: wrote $::env(HANDOFF_SDC_OUT)"

# Report the mode's worst slack with the resolved constraints
foreach corner {slow fast} {
  puts [format "Hand-off: %s %s setup %.1f ps, hold %.1f ps" $mode $corner \
          [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
