# Room for the tracker compare

# Pad the tracker's tag compare and its ID registers by a site on each side.
# The compare of every entry's atom ID converges on the match registers,
# about 1,800 cells and the 1,080 ID registers behind them, which the placer
# packed to its target density in one cluster east of the centre, and the
# global route overflowed at the cluster's west edge.
set block [ord::get_db_block]
set front {}
foreach inst [$block getInsts] {
  if { [string match {core.tracker.match_q*} [$inst getName]] } {
    lappend front $inst
  }
}
if { [llength $front] == 0 } {
  utl::error FLW 596 "No tracker match registers."
}

# Collect the logic in front of the match registers and the ID registers
# that feed it
set seen {}
set compare {}
while { [llength $front] > 0 } {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        if { ![$driver isOutputSignal] || [dict exists $seen [$source getName]] } {
          continue
        }
        dict set seen [$source getName] 1
        if { [regexp {^(SDF|DFF|ICG|fake)} [[$source getMaster] getName]] } {
          if { [string match {core.tracker.entries*.id_here*} [$source getName]] } {
            lappend compare [$source getName]
          }
          continue
        }
        lappend compare [$source getName]
        lappend next $source
      }
    }
  }
  set front $next
}
set_placement_padding -instances $compare -left 1 -right 1
puts "Placement: [llength $compare] cells of the tracker compare padded by one site on each side"
