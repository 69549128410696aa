# Vanuatu-BTI layout constraints

# Take the functional constraints, found beside this file or, where the flow reads a copy of
# it, beside the flow's settings.
set func_sdc [file join [file dirname [info script]] bti_func.sdc]
if {![file exists $func_sdc] && [info exists ::env(DESIGN_DIR)]} {
    set func_sdc [file join $::env(DESIGN_DIR) .. constraints bti_func.sdc]
}
source $func_sdc

# Scan enable is left free here so that hold repair also covers the shift paths (scan inputs of
# the chains and clock-gate test enables). It is timed against both clocks at the core budget,
# so that its copy on either clock also meets the 1 ns crossing bound into the other domain.
unset_case_analysis [get_ports scan_en]
set scan_enable_budget [expr {0.40 * $core_period}]
set_input_delay {*}$ring -max $scan_enable_budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
