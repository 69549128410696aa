# Static drop of the routed block

# Read the final DEF in OpenROAD, the engine of the sign-off drop check, with
# one corner's Liberty and no corner defined. A corner would bring the
# platform's layer resistances along, and the analysis then takes M1 to M7
# and the cuts from those instead of the tech layers.
set corner $::env(IR_CORNER)
set supply [dict get {slow 0.63 fast 0.77} $corner]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IR_DEF)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_spef $::env(RESULTS_DIR)/6_final.spef

# Take the clocks from the functional constraints. The flow's own copy
# names the slow corner's library for its input drivers.
read_sdc [file join [file dirname [info script]] .. constraints bti_func.sdc]
set_propagated_clock [all_clocks]

# Set the resistance per square and per cut of the sign-off drop check
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# Report the power that the analysis draws, macros included
set report $::env(IR_REPORT)
set out [open $report w]
with_output_to_variable power_text report_power
if { ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> total]
     || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> macros] } {
  utl::error FLW 590 "No power totals in the power report."
}
puts $out [format "%s corner, supply %.2f V, cells %.2f mW and macros %.2f mW at the default activity" \
             $corner $supply [expr {($total - $macros) * 1e3}] [expr {$macros * 1e3}]]

# Feed each rail at the sign-off feed points, at the corner's supply
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set source_file $::env(RESULTS_DIR)/ir_${net}_$corner.vsrc
  set points [open $::env(IR_BUMPS)/$net.vsrc]
  set source [open $source_file w]
  foreach line [split [string trim [read $points]] "\n"] {
    lassign [split $line ,] x y size
    puts $source "[string trim $x], [string trim $y], [string trim $size], $volts"
  }
  close $points
  close $source

  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltage_file [file join [file dirname $report] ir_${corner}_${net}_voltage.csv]
  with_output_to_variable text [list analyze_power_grid -net $net -vsrc $source_file \
                                  -voltage_file $voltage_file]
  puts $out $text
  if { ![regexp {Worstcase IR drop:\s+(\S+)\s+V} $text -> drop] } {
    utl::error FLW 591 "No drop figure in the analysis of $net."
  }

  # Name the worst node
  set worst ""
  set worst_drop -1.0
  set csv [open $voltage_file]
  gets $csv
  while { [gets $csv row] >= 0 } {
    lassign [split $row ,] inst - - - - node_volts
    set node_drop [expr {abs($volts - $node_volts)}]
    if { $node_drop > $worst_drop } {
      set worst_drop $node_drop
      set worst [string map {\\ ""} $inst]
    }
  }
  close $csv

  set line [format "%s %s: worst drop %.2f mV, %.2f%% of %.2f V, at %s" $corner $net \
              [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $supply $worst]
  puts $out $line
  puts "IR drop: $line"
}
close $out
puts "Wrote $report"
