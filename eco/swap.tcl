# Kit update ECO, step 1: swap the banned cells

source $::env(ECO_SCRIPTS)/load.tcl
set db [ord::get_db]
set slvt_slack $::env(ECO_SLVT_SLACK)

# Time the frozen block under the scaled extraction
eco_extract 0_frozen
eco_report_slack frozen

# Kit update's replacement of each banned cell, and the pin map of those
# whose pins differ
set replacements [dict create]
set table [open $::env(ECO_REPLACEMENTS)]
foreach line [split [read $table] "\n"] {
  if { $line ne "" && [string index $line 0] ne "#" } {
    lassign [split $line "\t"] banned rule replacement pin_map
    dict set replacements $banned [list $rule $replacement $pin_map]
  }
}
close $table

# A lowest-drive SLVT cell on a path under the slack bound takes the kit
# update's replacement, the next SLVT drive. Elsewhere it takes the same
# drive in LVT, which has the same footprint and stays in place.
proc replacement { name slack } {
  lassign [dict get $::replacements $name] rule suggested
  set same_lvt [string map {_ASAP7_75t_SL _ASAP7_75t_L} $name]
  if { $rule eq "lowest_drive" && $slack >= $::slvt_slack && $same_lvt ne $name
       && ![dict exists $::eco_banned $same_lvt] && [[ord::get_db] findMaster $same_lvt] ne "NULL" } {
    return $same_lvt
  }
  return $suggested
}

# Worst setup slack at a cell's outputs, in ps
proc output_slack { inst } {
  set slack 1e6
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set value [get_property $pin slack_max]
      if { $value ne "" && $value < $slack } {
        set slack $value
      }
    }
  }
  return $slack
}

# Clear the rows of fill so that wider cells find room
remove_fillers
set nets_before [eco_net_state]

# Choose each banned instance's replacement. A three-input AOI or OAI cell
# becomes the two-pair cell of its flavour and drive with B on both B1 and
# B2: B1 & B2 = B and B1 | B2 = B, so no tie cell is added.
set swaps {}
foreach inst [$::eco_block getInsts] {
  set old [[$inst getMaster] getName]
  if { ![dict exists $::eco_banned $old] } {
    continue
  }
  if { ![dict exists $replacements $old] } {
    error "ECO: no replacement for $old ([$inst getName])"
  }
  set slack [output_slack $inst]
  set new [replacement $old $slack]
  if { [$db findMaster $new] eq "NULL" } {
    error "ECO: replacement $new of $old is not in the loaded LEFs"
  }
  lappend swaps [list $inst $old $new [lindex [dict get $replacements $old] 2] $slack]
}
puts "ECO: [llength $swaps] banned instances"

# Swap like pins in place; rebuild the others under the same name
set listing [open $::env(ECO_DIR)/swap.tsv w]
puts $listing "# instance\told master\tnew master\tslack ps"
set changed {}
foreach swap $swaps {
  lassign $swap inst old new pin_map slack
  set name [$inst getName]
  set master [$db findMaster $new]
  if { $pin_map eq "-" } {
    $inst swapMaster $master
  } else {
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ni {POWER GROUND} } {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $::eco_block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set pins [string map {= " "} $pin_map]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set old_pin [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : $pin}]
      if { [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { ![dict exists $nets $old_pin] } {
        error "ECO: pin $pin of $new has no pin of $old to take its net from ($name)"
      }
      if { [dict get $nets $old_pin] ne "NULL" } {
        $iterm connect [dict get $nets $old_pin]
      }
    }
  }
  lappend changed $inst
  puts $listing [format "%s\t%s\t%s\t%.1f" $name $old $new $slack]
}
close $listing
global_connect

# Legalize with every other cell locked
eco_legalize $changed
eco_write_touched $nets_before $::env(ECO_DIR)/touched_swap.txt

eco_finish $::env(ECO_DIR)/1_swap.odb
