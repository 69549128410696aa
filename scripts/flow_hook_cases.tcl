# Flow hook failure cases

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set cases $results/hook_cases
file mkdir $cases
set missed 0

# Source a hook inside a procedure, as the flow does
proc expect_stop { case_name hook_file } {
  if { [catch { source $hook_file } case_message] } {
    puts "PASS $case_name: the hook stopped the flow ($case_message)"
  } else {
    puts "FAIL $case_name: the hook let the flow go on"
    incr ::missed
  }
}

# Add a constraint that names a cell the netlist lacks
set file [open $cases/1_2_yosys.sdc w]
puts $file [exec cat $results/1_2_yosys.sdc]
puts $file {set_false_path -to [get_pins no_such_register/D]}
close $file
set ::env(RESULTS_DIR) $cases
expect_stop "unmatched constraint" $::env(POST_SYNTH_TCL)

# Add an output port that no constraint reaches
file copy -force $results/1_2_yosys.sdc $cases/1_2_yosys.sdc
set source_net [[[$block findBTerm dispatch_valid] getNet] getName]
set net [odb::dbNet_create $block loose_output]
set port [odb::dbBTerm_create $net loose_output]
$port setIoType OUTPUT
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(BTI_SCAN_BUFFER) 0]] loose_buffer]
[$buffer findITerm A] connect [$block findNet $source_net]
[$buffer findITerm Y] connect $net
expect_stop "unconstrained endpoint" $::env(POST_SYNTH_TCL)
set ::env(RESULTS_DIR) $results

# Turn a macro by 90 degrees
set macro ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro $inst
    break
  }
}
set orient [$macro getOrient]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM
expect_stop "macro turned" $::env(POST_MACRO_PLACE_TCL)
$macro setPlacementStatus PLACED
$macro setOrient $orient
$macro setPlacementStatus FIRM

# Cut a macro off the grid: remove the via stacks over it
set box [$macro getBBox]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
           [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax] } {
        odb::dbSBox_destroy $shape
      }
    }
  }
}
expect_stop "macro off the grid" $::env(POST_PDN_TCL)

if { $missed > 0 } {
  puts "Hook cases: $missed hooks let a bad design through"
  exit 1
}
puts "Hook cases: every hook stopped its bad design"
