# Static drop of the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_DIR)/upper_layer_rc.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set report $::env(IR_REPORT)
set out [open $report w]

# Give each macro the power that the specification assumes, in watts
set macro_power {fakeram_256x128 3.0e-3 fakeram_256x64 2.0e-3 fakeram7_256x32 1.5e-3
                 fakeram7_256x34 1.5e-3 fakeregfile_32x46 0.5e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_power $master] } {
    foreach corner {slow fast} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner $corner
    }
  }
}

# Feed each rail at its bumps, at the corner's supply
foreach corner {slow fast} {
  set supply [expr {$corner eq "slow" ? 0.63 : 0.77}]
  with_output_to_variable power_text [list report_power -corner $corner]
  regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> total
  regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> macros
  puts $out [format "%s corner, supply %.2f V, cell power %.2f mW (default activity) plus 15.5 mW of macros" \
               $corner $supply [expr {($total - $macros) * 1e3}]]
  foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set source_file $::env(RESULTS_DIR)/ir_${net}_$corner.vsrc
    set source [open $source_file w]
    foreach line [split [string trim [read [set bumps [open $::env(IR_BUMPS)/$net.vsrc]]]] "\n"] {
      lassign [split $line ,] x y size
      puts $source "[string trim $x], [string trim $y], [string trim $size], $volts"
    }
    close $bumps
    close $source
    set_pdnsim_net_voltage -net $net -voltage $volts
    set voltage_file [file join [file dirname $report] ir_${corner}_${net}_voltage.csv]
    with_output_to_variable text [list analyze_power_grid -net $net -corner $corner -vsrc $source_file \
                                    -voltage_file $voltage_file]
    puts $out $text
    if { [regexp {Worstcase IR drop:\s+(\S+)\s+V} $text -> drop] || [regexp {Worst.*IR drop[^0-9]*([0-9.eE+-]+)} $text -> drop] } {
      set line [format "%s %s: worst drop %.2f mV, %.2f%% of %.2f V" $corner $net \
                  [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $supply]
    } else {
      set line "$corner $net: no drop figure in the analysis output"
    }
    puts $out $line
    puts "IR drop: $line"
  }
}
close $out
puts "Wrote $report"
