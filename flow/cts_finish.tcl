# Clock tree finish and timing repair

source $::env(FLOW_DIR)/clock_trunk.tcl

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
