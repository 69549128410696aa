# Release 1.2.1 ECO, step 3: clocks and scan enables of the new registers

source $::env(ECO_SCRIPTS)/load.tcl

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_register { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]}]
}

# Leaf nets below a clock net: nets of the tree that clock registers,
# through the tree's buffers and inverters but not through a clock gate
proc leaves { root } {
  set found {}
  set front [list $root]
  while { [llength $front] > 0 } {
    set next {}
    foreach net $front {
      set clocks_registers 0
      foreach iterm [eco_loads $net] {
        set inst [$iterm getInst]
        if { [is_register $iterm] } {
          set clocks_registers 1
        } elseif { [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
      if { $clocks_registers } {
        lappend found $net
      }
    }
    set front $next
  }
  return $found
}

# Place of a leaf net: its driver
proc leaf_place { net } {
  set driver [eco_driver $net]
  if { $driver ne "NULL" } {
    return [centre [$driver getInst]]
  }
  return ""
}

# Read which gate or port clocks each new register
set handle [open $::env(ECO_DIR)/register_clocks.txt]
set clocks {}
foreach line [split [string trim [read $handle]] "\n"] {
  lappend clocks [split $line "\t"]
}
close $handle

set tree_leaves [dict create]
set added [dict create]
set report [open $::env(ECO_DIR)/clock_leaves.txt w]
set worst 0.0
foreach item $clocks {
  lassign $item name reference
  set inst [$::eco_block findInst $name]
  if { [regexp {^@pin:(.*):GCLK$} $reference -> gate] } {
    set root [[[$::eco_block findInst $gate] findITerm GCLK] getNet]
  } elseif { $reference eq "@port:clk" } {
    set root [[$::eco_block findBTerm clk] getNet]
  } else {
    error "ECO: clock $reference of $name is neither a clock gate nor clk"
  }
  set key [$root getName]
  if { ![dict exists $tree_leaves $key] } {
    dict set tree_leaves $key [leaves $root]
    puts "ECO: clock net $key has [llength [dict get $tree_leaves $key]] leaf nets"
  }

  # Take the leaf whose driver is nearest
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $tree_leaves $key] {
    set place [leaf_place $leaf]
    if { $place eq "" } {
      set place [list $x $y]
    }
    set distance [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $leaf
    }
  }
  if { $best eq "" } {
    error "ECO: no leaf net under $key for $name"
  }
  [$inst findITerm CLK] connect $best
  dict incr added [$best getName]

  # Scan enable: the net of the leaf's nearest register
  set enable ""
  set enable_distance 1e18
  foreach iterm [eco_loads $best] {
    set other [$iterm getInst]
    if { $other eq $inst || ![is_register $iterm] || [$other findITerm SE] eq "NULL" } {
      continue
    }
    set se_net [[$other findITerm SE] getNet]
    if { $se_net eq "NULL" } {
      continue
    }
    lassign [centre $other] ox oy
    set distance [expr {hypot($ox - $x, $oy - $y)}]
    if { $distance < $enable_distance } {
      set enable_distance $distance
      set enable $se_net
    }
  }
  if { $enable eq "" } {
    error "ECO: no scan enable near $name"
  }
  [$inst findITerm SE] connect $enable
  set worst [expr {max($worst, $best_distance / $::eco_dbu)}]
  puts $report [format "%s\t%s\t%s\t%.2f" $name $key [$best getName] [expr {$best_distance / $::eco_dbu}]]
}
close $report

# Sinks added to each leaf
set most 0
dict for {leaf count} $added {
  set most [expr {max($most, $count)}]
}
puts [format "ECO: %d registers on %d leaf nets, at most %d new sinks a leaf, leaf driver at most %.2f um away" \
        [llength $clocks] [dict size $added] $most $worst]

eco_finish $::env(ECO_DIR)/3_clock.odb
