# Clock gates beside their registers

# Move each clock gate to the centre of the registers that it clocks, so
# that its tree starts among them. The placer pulls the gates toward their
# enable logic instead, and the tracker's 108 gates with their tree roots
# crowded one spot east of the centre, where the global route overflowed.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 595 "Clock gate [$inst getName] clocks no register."
  }
  set master [$inst getMaster]
  $inst setLocation [expr {round($sum_x / $count - [$master getWidth] / 2.0)}] \
    [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
  incr moved
}
puts "Clock gates: $moved moved to the centre of their registers"

# Stitch the scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]
