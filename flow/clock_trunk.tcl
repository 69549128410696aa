# Clock trunk routing rule

# Find the trunk: the nets from the clk pin through single buffers to the
# centre buffer, and the centre buffer's own fan-out
set block [ord::get_db_block]
set net [[$block findBTerm clk] getNet]
set trunk {}
set driver ""
while { $net ne "NULL" } {
  lappend trunk $net
  if { [string match clk_centre* $driver] } {
    break
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    break
  }
  set load [[lindex $loads 0] getInst]
  if { ![regexp {^BUF} [[$load getMaster] getName]] } {
    break
  }
  set driver [$load getName]
  set net [[$load findITerm Y] getNet]
}
if { ![string match clk_centre* $driver] } {
  utl::error FLW 571 "The clk trunk does not reach the centre buffer:\
    [lmap net $trunk { $net getName }]."
}

# Route the trunk on M5 to M7 at double spacing. The router writes a
# double-width rule on these layers as taper, since their cuts are no wider
# than the metal, so the rule asks for spacing alone.
if { [$block findNonDefaultRule clock_trunk] eq "NULL" } {
  create_ndr -name clock_trunk -spacing {M5:M7 *2}
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Keep the trunk on M5 to M7 where the router takes a layer range by net
if { [info exists ::env(BTI_TRUNK_LAYERS_TCL)] } {
  source $::env(BTI_TRUNK_LAYERS_TCL)
}
puts "Clock trunk: [lmap net $trunk { $net getName }] at double spacing"
