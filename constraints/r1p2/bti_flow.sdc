# Vanuatu-BTI layout constraints, 1 GHz grade

# Take the functional constraints, found beside this file or, where the flow reads a copy of
# it, beside the flow's settings.
set func_sdc [file join [file dirname [info script]] bti_func.sdc]
if {![file exists $func_sdc] && [info exists ::env(DESIGN_DIR)]} {
    set func_sdc [file join $::env(DESIGN_DIR) .. constraints r1p2 bti_func.sdc]
}
source $func_sdc

# Scan enable is left free here so that hold repair also covers the shift paths (scan inputs of
# the chains and clock-gate test enables). It keeps the functional budget against clk alone. The
# ring tree is built to the clk tree's latency, so the same budget serves the ring registers, and
# their path from clk stays under the 1 ns crossing bound. A copy on ring_clk would count the
# ring tree's latency into that bound.
unset_case_analysis [get_ports scan_en]

# Give scan_en a hold-only copy on ring_clk. The hold cut between the clocks hides its path to the
# ring station's SE pins, which scan shift times from both clocks' mean arrivals. The copy starts at
# the earlier of the two at every corner, so the repair covers the clk copy too and its margin does
# not depend on where the ring tree's delay buffers stop. Without -max it adds no setup path and
# nothing to the crossing bound.
proc scan_en_ring_lead {} {
    set lead 0.0
    foreach corner $::env(CORNERS) {
        set core_mean [mean_clock_arrival clk $corner]
        set ring_mean [mean_clock_arrival ring_clk $corner]
        set lead [expr {min($lead, $core_mean - $ring_mean)}]
    }
    return $lead
}
set scan_en_lead [scan_en_ring_lead]
puts "scan_en ring copy starts [format %.1f $scan_en_lead] ps from the ring registers' mean arrival"
set_input_delay {*}[at_mean_arrival ring_clk] -min $scan_en_lead -add_delay [get_ports scan_en]

# Leave the clk copy of scan_en out of the 1 ns bound into the ring registers. The path exists
# only here: the functional mode holds scan_en at 0, and scan shift times the ring registers'
# SE pins against the ring clock's own copy with 4 ns of budget. With the bound, the hold delay
# that those pins need is refused for its setup margin.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
