# Clock tree preparation

# Estimate clock wires as M5, the layer of the trunk
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Ask the tree to clock the macros early. The fakeram inputs need 50 ps of
# hold at every corner, and the tree builds this latency as skew at the
# slow corner: 105 ps there comes to about 60 ps at the fast corner, where
# buffer delays are shortest. The builder removes the latency once built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_clock_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter {is_clock==1}]
  }
}
if { [llength $macro_clock_pins] != 11 } {
  utl::error FLW 570 "Expected 11 macro clock pins, found [llength $macro_clock_pins]."
}
set_clock_latency -105 $macro_clock_pins
puts "Clock tree: [llength $macro_clock_pins] macro clock pins asked 105 ps early"

# Put the root of the clk tree at the core centre, so that the trunk runs
# north from the south-centre pin and the tree fans out under it
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set clock_net [get_full_name [get_nets -of_objects [get_ports clk]]]
set centre [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_$::env(PRIMARY_VT_TAG) -net $clock_net \
              -location [list $centre_x $centre_y] -buffer_name clk_centre -net_name clk_centre]
set_dont_touch $centre
detailed_placement
puts [format "Clock tree: root buffer %s at %.2f %.2f" [get_full_name $centre] $centre_x $centre_y]
