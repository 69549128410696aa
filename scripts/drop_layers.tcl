# Drop at the macros with one layer made ideal at a time

set platform $::env(DROP_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(DROP_LEFS) {
  read_lef $lef
}
read_def $::env(DROP_DEF)
source $::env(DROP_POWERS)

# Resistance per square and per cut of the sign-off drop check
set sheet {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
           M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
set tech [ord::get_db_tech]
proc set_sheet { ideal } {
  foreach {layer ohms} $::sheet {
    [$::tech findLayer $layer] setResistance [expr {$layer in $ideal ? 0.001 : $ohms}]
  }
}

# Feed each rail at the sign-off feed points, at the check's supply
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $::env(DROP_SUPPLY) : 0.0}]
  set points [open $::env(DROP_WORK)/$net.vsrc]
  set source [open $::env(DROP_WORK)/${net}_supply.vsrc w]
  foreach line [split [string trim [read $points]] "\n"] {
    lassign [split $line ,] x y size
    puts $source "[string trim $x], [string trim $y], [string trim $size], $volts"
  }
  close $points
  close $source
}

# Drop of every macro's supply node, for each case
set out [open $::env(DROP_REPORT) w]
puts $out "ideal\tnet\tmacro\tdrop_mV"
foreach ideal {{} M9 M8 {V4 V5 V6 V7 V8} V5 M4 {M5 M6 M7} {M1 V1 M2 V2 M3 V3}} {
  set_sheet $ideal
  foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $::env(DROP_SUPPLY) : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $volts
    set csv $::env(DROP_WORK)/voltage_$net.csv
    analyze_power_grid -net $net -vsrc $::env(DROP_WORK)/${net}_supply.vsrc -voltage_file $csv
    set in [open $csv]
    gets $in
    while { [gets $in row] >= 0 } {
      lassign [split $row ,] inst - - - - node_volts
      if { [[[ord::get_db_block] findInst $inst] getMaster] isBlock] } {
        set label [expr {[llength $ideal] ? [join $ideal +] : "none"}]
        set line [format "%s\t%s\t%s\t%.2f" $label $net [string map {\\ ""} $inst] \
                    [expr {abs($volts - $node_volts) * 1e3}]]
        puts $out $line
        puts "drop_layers: $line"
      }
    }
    close $in
  }
}
close $out
