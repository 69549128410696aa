# Vanuatu-BTI synthesis

# Read the words of the command line
set libs {}
set lefs {}
set includes {}
set params {}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    switch -- $key {
        lib { lappend libs $value }
        lef { lappend lefs $value }
        include { lappend includes $value }
        param { lappend params $value }
        default { set option($key) $value }
    }
}
foreach key {out files sdc} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
set out $option(out)
file mkdir $out

# Read the libraries in the order given: standard cells first for the units, macros last
foreach lib $libs {
    read_liberty $lib
}

# Read the physical views for the wire estimate
foreach lef $lefs {
    read_lef $lef
}

# Keep cells out of the netlist
# The platform bars the fractional drives. Flip-flops are held to DFFHQNx1 to x3, whose scan
# twins SDFHx1 to x3 replace them after the floorplan. Clock gates come only from the RTL.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# Bar the cells of a dont-use list too (dont_use=FILE, one pattern a line), such as the kit update's
if {[info exists option(dont_use)]} {
    set list [open $option(dont_use)]
    set listed 0
    foreach line [split [read $list] "\n"] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} {
            lappend dont_use $line
            incr listed
        }
    }
    close $list
    if {$listed == 0} { error "synth.tcl: $option(dont_use) names no cell" }
    puts "synth.tcl: $listed patterns of $option(dont_use) barred"
}
set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Keep the registers as written, for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# The tracker and term buffers are register arrays of some 10,000 bits each.
set_memory_limit 65536

# Take the thread count from the command line, four unless given
set threads 4
if {[info exists option(threads)]} { set threads $option(threads) }
set_thread_count $threads

# Read the design
set files {}
set list [open $option(files)]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
set read_options {}
foreach dir $includes { lappend read_options -include $dir }
foreach param $params { lappend read_options -parameter $param }
read_rtl -top bti {*}$read_options {*}$files

# Read the functional constraints
read_sdc -read_dir /opt/signoff $option(sdc)

# Leave room for the layout: cells count 5% slower here than the constraints say.
set_timing_derate -late -cell_delay 1.10

# Map, keeping the inner stages as hints for the equivalence check
synthesize -stages $out/stages

# Write the reports and the netlist
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/design_rules.txt
write_register_record $out/registers.tsv
write_netlist $out/bti.v
