# Kit update ECO, step 2: repair under the scaled extraction

source $::env(ECO_SCRIPTS)/load.tcl

# Route the swapped cells' nets, so that the repair times extracted wires
eco_route $::env(ECO_DIR)/touched_swap.txt swap
eco_extract 1_swap
eco_report_slack swap

# Repair; its new and resized cells are routed in the next step
eco_repair_round $::env(ECO_DIR)/touched_repair.txt

eco_finish $::env(ECO_DIR)/2_repair.odb
