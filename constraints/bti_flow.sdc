# Vanuatu-BTI layout constraints

# Take the functional constraints, found beside this file or, where the flow reads a copy of
# it, beside the flow's settings.
set func_sdc [file join [file dirname [info script]] bti_func.sdc]
if {![file exists $func_sdc] && [info exists ::env(DESIGN_DIR)]} {
    set func_sdc [file join $::env(DESIGN_DIR) .. constraints bti_func.sdc]
}
source $func_sdc

# Scan enable is left free here so that hold repair also covers the shift paths (scan inputs of
# the chains and clock-gate test enables). It keeps the functional budget against clk alone. The
# ring tree is built to the clk tree's latency, so the same budget serves the ring registers, and
# their path from clk stays under the 1 ns crossing bound. A copy on ring_clk would count the
# ring tree's latency into that bound.
unset_case_analysis [get_ports scan_en]

# Give scan_en a hold-only copy on ring_clk, from the ring registers' mean arrival as in scan
# shift. The hold cut between the clocks hides its path to the ring station's SE pins, which
# scan shift times, so hold repair would leave it short. Without -max the copy adds no setup
# path and nothing to the crossing bound.
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 -add_delay [get_ports scan_en]
