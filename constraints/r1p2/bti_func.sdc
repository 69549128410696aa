# Vanuatu-BTI functional mode, 1 GHz grade

# Core clock period in ps; the uncertainty and every core port budget follow from it
set core_period 1000

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so their own delays get 10% each way.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_256x34 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Hold scan enable low because scan shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {preq_valid preq_data[*]}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc port_budget {reference budget ports} {
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# Core channels
set core [at_mean_arrival clk]
port_budget $core [expr {0.35 * $core_period}] {tload_valid tload_ready tload_data[*]}
port_budget $core [expr {0.50 * $core_period}] {preq_valid preq_ready preq_data[*]}
port_budget $core [expr {0.50 * $core_period}] {presp_valid presp_ready presp_data[*]}
port_budget $core [expr {0.45 * $core_period}] {lrd_req_valid lrd_req_ready lrd_req_data[*]}
port_budget $core [expr {0.55 * $core_period}] {lrd_resp_valid lrd_resp_ready lrd_resp_data[*]}
port_budget $core [expr {0.40 * $core_period}] {dispatch_valid dispatch_ready dispatch_data[*]}
port_budget $core [expr {0.40 * $core_period}] {scan_en scan_in[*] scan_out[*]}

# Register ring
set ring [at_mean_arrival ring_clk]
set ring_period 10000
port_budget $ring [expr {0.40 * $ring_period}] {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
port_budget $ring [expr {0.40 * $ring_period}] {scan_ring_in scan_ring_out}

# Asynchronous resets
# A zero input delay gives each reset pin its clock for the checks. The bound below is what times it.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# Both reset pins are asynchronous and feed only their synchronizers. Bound the path to the
# specification's 1 ns for asynchronous inputs.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Hold has no meaning against a clock that the reset pin does not follow.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The clocks are asynchronous and each crossing ends in a synchronizer or in data held behind one.
# Bound it to 1 ns of path delay, without clock latency.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound for crossings from the ring into the core.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same for crossings from the ring into the core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
