# Kit update ECO, step 3: incremental route and fill

source $::env(ECO_SCRIPTS)/load.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl

# Route the repair's nets and time the result
eco_route $::env(ECO_DIR)/touched_repair.txt repair
eco_extract 3_route
eco_report_slack route

# Repair again, and route what that touched, while the routed block misses
set round 1
while { ![eco_timing_met] && $round <= $::env(ECO_REPAIR_ROUNDS) } {
  eco_repair_round $::env(ECO_DIR)/touched_round$round.txt
  eco_route $::env(ECO_DIR)/touched_round$round.txt round$round
  eco_extract 3_route
  eco_report_slack round$round
  incr round
}

# Fill the rows with the platform's fillers and decaps that are allowed
set fillers {}
foreach name $::env(FILL_CELLS) {
  if { ![dict exists $::eco_banned $name] } {
    lappend fillers $name
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Final timing and limits under the scaled extraction
eco_extract 3_route
eco_report_slack final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO_DIR)/limits.txt
eco_finish $::env(ECO_DIR)/3_route.odb

# Layout, netlist and parasitics, where the flow's GDS merge reads them
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
file copy -force $::env(ECO_DIR)/3_route.spef $::env(RESULTS_DIR)/6_final.spef
