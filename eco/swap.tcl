# Kit update ECO, step 1: swap the banned cells

source $::env(ECO_SCRIPTS)/load.tcl
set db [ord::get_db]
set slvt_slack $::env(ECO_SLVT_SLACK)

# Time the frozen block under the scaled extraction
eco_extract 0_frozen
eco_report_slack frozen

# Split a master's name into family, drive and flavour
proc cell_parts { name } {
  if { [regexp {^(.+?)(x(?:p[0-9]+|[0-9]+(?:p[0-9]+)?)f?)_ASAP7_75t_([A-Z]+)$} $name -> family drive flavor] } {
    return [list $family $drive $flavor]
  }
  return {}
}

proc drive_value { drive } {
  set digits [string trimright [string range $drive 1 end] f]
  if { [string index $digits 0] eq "p" } {
    return [expr {double("0.[string range $digits 1 end]")}]
  }
  return [expr {double([string map {p .} $digits])}]
}

# A cell may replace a banned one unless the update bans it too, or the
# platform bars its fractional drive
proc allowed { name } {
  if { [dict exists $::eco_banned $name] || [[ord::get_db] findMaster $name] eq "NULL" } {
    return 0
  }
  return [expr {![string match *x1p*_ASAP7* $name] && ![string match *xp*_ASAP7* $name]}]
}

# Drives of each family and flavour in the loaded libraries
set ::drives [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set parts [cell_parts [$master getName]]
    if { $parts ne "" } {
      lassign $parts family drive flavor
      dict lappend ::drives $family,$flavor [list [drive_value $drive] [$master getName]]
    }
  }
}

# Next allowed drive of a family in one flavour; of two equal drives the
# plain one before the f variant
proc next_drive { family drive flavor } {
  if { ![dict exists $::drives $family,$flavor] } {
    return ""
  }
  set value [drive_value $drive]
  foreach entry [lsort -real -index 0 [lsort -dictionary -index 1 [dict get $::drives $family,$flavor]]] {
    lassign $entry other name
    if { $other > $value && [allowed $name] } {
      return $name
    }
  }
  return ""
}

# Replacement of one cell: on a path under the slack bound the next SLVT
# drive, elsewhere the same drive in LVT, which has the same footprint
proc replacement { name slack } {
  if { [allowed $name] } {
    return $name
  }
  lassign [cell_parts $name] family drive flavor
  set same_lvt ${family}${drive}_ASAP7_75t_L
  set next_slvt [next_drive $family $drive SL]
  if { $flavor eq "SL" && $slack < $::slvt_slack && $next_slvt ne "" } {
    return $next_slvt
  }
  if { [allowed $same_lvt] } {
    return $same_lvt
  }
  if { $next_slvt ne "" } {
    return $next_slvt
  }
  return [next_drive $family $drive L]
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

# Choose each banned instance's replacement. A three-input AOI or OAI
# becomes the two-pair cell of its flavour and drive, its B pin wired to
# both B1 and B2: B1 & B2 = B and B1 | B2 = B, so no tie cell is added.
set swaps {}
foreach inst [$::eco_block getInsts] {
  set old [[$inst getMaster] getName]
  if { ![dict exists $::eco_banned $old] } {
    continue
  }
  set slack [output_slack $inst]
  if { [regexp {^(AOI|OAI)21(.*)$} $old -> kind rest] } {
    set new [replacement ${kind}22$rest $slack]
    set rule three_input
  } else {
    set new [replacement $old $slack]
    set rule slvt_lowest_drive
  }
  if { $new eq "" } {
    error "ECO: no allowed replacement for $old ([$inst getName])"
  }
  lappend swaps [list $inst $old $new $rule $slack]
}
puts "ECO: [llength $swaps] banned instances"

# Swap like pins in place; rebuild the two-pair cells under the same name
set listing [open $::env(ECO_DIR)/swap.tsv w]
puts $listing "# instance\told master\tnew master\trule\tslack ps"
set changed {}
foreach swap $swaps {
  lassign $swap inst old new rule slack
  set name [$inst getName]
  set master [$db findMaster $new]
  if { $rule eq "slvt_lowest_drive" } {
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
    foreach {pin net} [list A1 [dict get $nets A1] A2 [dict get $nets A2] B1 [dict get $nets B] \
                         B2 [dict get $nets B] Y [dict get $nets Y]] {
      [$inst findITerm $pin] connect $net
    }
  }
  lappend changed $inst
  puts $listing [format "%s\t%s\t%s\t%s\t%.1f" $name $old $new $rule $slack]
}
close $listing
global_connect

# Legalize with every other cell locked
eco_legalize $changed
eco_write_touched $nets_before $::env(ECO_DIR)/touched_swap.txt

eco_finish $::env(ECO_DIR)/1_swap.odb
