# Global route preparation

source [file join [file dirname [info script]] clock_trunk.tcl]

# Keep a smaller reserve on M4 to M7 than the platform's 25%. These layers
# carry no cell pins, only the grid's via stacks and the macros' own pins,
# while M2 and M3 keep their reserve for pin access. The traffic between the
# tracker's entry data in the west and its tag compare in the east ran over
# the capacity at the compare's west edge with the stock reserve.
foreach layer {M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0.10
}
puts "Global route: M4 to M7 keep 10% of their tracks in reserve"

# Route around the queue macros, not across them. Both banks take the same
# write data and addresses, and with the pair back to back those nets run
# from one bank's west pins to the other's east pins. The macros and their
# own M5 and M6 straps leave two or three tracks in each gcell over them,
# which the global route overfilled.
#
# The closure covers only the gcells that lie wholly over a macro. The
# adjustment takes every gcell that its region touches, and the gcells are
# 0.57 um wide here, so the region stands 0.6 um inside each macro's
# outline. A region on the outline also closed M4 and M6 in the gcells that
# a macro covers only in part: along its pin edge, where the nets reach its
# M4 pins from the west, and along its lower edge.
set queue_inset 0.6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set queues 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_32x46" } {
    continue
  }
  set box [$inst getBBox]
  set region [list [expr {[$box xMin] / double($dbu) + $queue_inset}] \
                [expr {[$box yMin] / double($dbu) + $queue_inset}] \
                [expr {[$box xMax] / double($dbu) - $queue_inset}] \
                [expr {[$box yMax] / double($dbu) - $queue_inset}]]
  foreach layer {M4 M6} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
  incr queues
}
if { $queues != 2 } {
  utl::error FLW 591 "Expected two queue macros, found $queues."
}
puts "Global route: no horizontal tracks over the $queues queue macros, $queue_inset um inside their outlines"
