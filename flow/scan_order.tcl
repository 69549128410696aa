# Scan order by clock leaf

source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]

set scan_set {}
foreach inst [$block getInsts] {
  if { [regexp {^SDFH} [[$inst getMaster] getName]] } {
    dict set scan_set [$inst getName] 1
  }
}

# Next stop of a chain from a net: the scan flop whose SI it reaches, or the
# scan output port, through buffers and pairs of inverters, which timing
# repair can string more than six deep on a flip-flop's functional output
proc chain_next { net out_port scan_set } {
  set front [list [list $net 0]]
  for { set depth 0 } { $depth < 20 && [llength $front] > 0 } { incr depth } {
    set next_front {}
    foreach item $front {
      lassign $item net inversions
      foreach bterm [$net getBTerms] {
        if { [$bterm getName] eq $out_port } {
          return [list port $out_port $inversions]
        }
      }
      foreach iterm [sinks $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [dict exists $scan_set [$inst getName]] && [[$iterm getMTerm] getName] eq "SI" } {
          return [list flop $inst $inversions]
        }
        if { [regexp {^(BUF|INV)} $master kind] } {
          set output [$inst findITerm Y]
          if { [$output getNet] ne "NULL" } {
            lappend next_front [list [$output getNet] [expr {$inversions + ($kind eq "INV")}]]
          }
        }
      }
    }
    set front $next_front
  }
  return ""
}

# Trace a chain from its scan input to its scan output
proc trace_chain { in_port out_port scan_set } {
  set net [[[ord::get_db_block] findBTerm $in_port] getNet]
  set flops {}
  while { 1 } {
    set stop [chain_next $net $out_port $scan_set]
    if { $stop eq "" || [lindex $stop 2] % 2 != 0 } {
      utl::error FLW 580 "Chain from $in_port breaks after [llength $flops] flip-flops."
    }
    if { [lindex $stop 0] eq "port" } {
      return $flops
    }
    set inst [lindex $stop 1]
    lappend flops $inst
    set net [output_net $inst]
  }
}

proc leaf_net { inst } {
  return [[[$inst findITerm CLK] getNet] getName]
}

# Clock gate above a leaf net: the first ICG up its clock path, else the root
proc leaf_gate { leaf } {
  global leaf_gates
  if { [dict exists $leaf_gates $leaf] } {
    return [dict get $leaf_gates $leaf]
  }
  set net [[ord::get_db_block] findNet $leaf]
  set gate root
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set gate [$driver getName]
      break
    }
    set input [$driver findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  dict set leaf_gates $leaf $gate
  return $gate
}
set ::leaf_gates {}

proc gate_changes { flops } {
  set changes 0
  for { set i 1 } { $i < [llength $flops] } { incr i } {
    if { [leaf_gate [leaf_net [lindex $flops $i]]] ne [leaf_gate [leaf_net [lindex $flops [expr {$i - 1}]]]] } {
      incr changes
    }
  }
  return $changes
}

proc shared_leaves { flops } {
  set shared 0
  for { set i 1 } { $i < [llength $flops] } { incr i } {
    if { [leaf_net [lindex $flops $i]] eq [leaf_net [lindex $flops [expr {$i - 1}]]] } {
      incr shared
    }
  }
  return $shared
}

# Reorder one chain: its units (a flip-flop with the followers that must come
# right after it) are grouped by the leaf net of the clock tree, the groups
# in the order of their mean place along the old chain. Neighbours on one
# leaf share the whole clock path, so their shift paths need no hold buffer.
proc reorder_chain { name in_port out_port scan_set } {
  set block [ord::get_db_block]
  set flops [trace_chain $in_port $out_port $scan_set]
  set before [shared_leaves $flops]

  set units {}
  set unit {}
  foreach inst $flops {
    if { [llength $unit] > 0 && [follower [lindex $unit end] $scan_set] ne [$inst getName] } {
      lappend units $unit
      set unit {}
    }
    lappend unit $inst
  }
  lappend units $unit

  set groups {}
  set index 0
  foreach unit $units {
    dict lappend groups [leaf_net [lindex $unit 0]] [list $index $unit]
    incr index
  }
  set ranked {}
  dict for {leaf members} $groups {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 0]}]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] $members $leaf]
  }
  set ranked [lsort -real -index 0 $ranked]

  # Keep the leaves of one clock gate together where the level asks for it.
  # A link between two gated branches can see their arrivals tens of ps
  # apart, so each gate's flip-flops are shifted in one run.
  if { [info exists ::env(BTI_SCAN_GATE_GROUPS)] && $::env(BTI_SCAN_GATE_GROUPS) } {
    set gate_groups {}
    foreach group $ranked {
      dict lappend gate_groups [leaf_gate [lindex $group 2]] $group
    }
    set gate_ranked {}
    dict for {gate leaves} $gate_groups {
      set sum 0.0
      set count 0
      foreach leaf $leaves {
        foreach member [lindex $leaf 1] {
          set sum [expr {$sum + [lindex $member 0]}]
          incr count
        }
      }
      lappend gate_ranked [list [expr {$sum / $count}] $leaves]
    }
    set ranked {}
    foreach gate [lsort -real -index 0 $gate_ranked] {
      lappend ranked {*}[lindex $gate 1]
    }
    puts "Scan order $name: [dict size $gate_groups] clock gate groups"
  }

  set order {}
  foreach group $ranked {
    foreach member [lindex $group 1] {
      lappend order {*}[lindex $member 1]
    }
  }

  # Connect the SI pins along the new order and the port buffer to the last
  set old_nets {}
  set previous [[$block findBTerm $in_port] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    lappend old_nets [[$scan_input getNet] getName]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }
  set stem [string map {[ _ ] ""} $out_port]
  set port_buffer [$block findInst "${stem}_scan_buffer"]
  if { $port_buffer eq "NULL" } {
    utl::error FLW 581 "No buffer ${stem}_scan_buffer drives $out_port."
  }
  set buffer_input [$port_buffer findITerm A]
  lappend old_nets [[$buffer_input getNet] getName]
  $buffer_input disconnect
  $buffer_input connect $previous

  # Remove the buffers that fed only the old order
  foreach net_name [lsort -unique $old_nets] {
    set net [$block findNet $net_name]
    if { $net ne "NULL" && [llength [sinks $net]] == 0 && [llength [$net getBTerms]] == 0 } {
      remove_dead_driver $net
    }
  }

  set after [shared_leaves $order]
  puts "Scan order $name: [llength $order] flip-flops in [llength $units] units,\
    [dict size $groups] leaves, neighbours on one leaf $before -> $after"
  if { [info exists ::env(BTI_SCAN_GATE_GROUPS)] && $::env(BTI_SCAN_GATE_GROUPS) } {
    puts "Scan order $name: links between clock gates [gate_changes $flops] -> [gate_changes $order]"
  }
  if { [llength $order] != [llength $flops] } {
    utl::error FLW 582 "Chain $name lost flip-flops in the new order."
  }
  return [list $name $in_port $out_port $order]
}

set chains {}
for { set i 0 } { $i < $::env(BTI_SCAN_CHAINS) } { incr i } {
  lappend chains [reorder_chain "core$i" "scan_in\[$i\]" "scan_out\[$i\]" $scan_set]
}
lappend chains [reorder_chain ring scan_ring_in scan_ring_out $scan_set]

# Rewrite the chain list in the new order
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain $chains {
  lassign $chain name in_port out_port order
  puts $chain_file "chain $name $in_port $out_port [llength $order] [lmap inst $order { $inst getName }]"
}
close $chain_file
