# Release 1.2.1 ECO, step 4: new registers into the scan chains

source $::env(ECO_SCRIPTS)/load.tcl

# Chains of the start, as the clock tree's reorder left them
set handle [open $::env(ECO_CHAINS_IN)]
set chains {}
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line word name in_port out_port count
  set flops [lrange $line 5 end]
  if { $word ne "chain" || [llength $flops] != $count } {
    error "ECO: bad chain line for $name"
  }
  lappend chains [list $name $in_port $out_port $flops]
}
close $handle

proc leaf_net { name } {
  return [[[[$::eco_block findInst $name] findITerm CLK] getNet] getName]
}

# Clock gate above a leaf net: the first ICG up its clock path, else the root
set ::leaf_gates {}
proc leaf_gate { leaf } {
  if { [dict exists $::leaf_gates $leaf] } {
    return [dict get $::leaf_gates $leaf]
  }
  set net [$::eco_block findNet $leaf]
  set gate root
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [eco_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set gate [$inst getName]
      break
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  dict set ::leaf_gates $leaf $gate
  return $gate
}

proc gate_links { flops } {
  set links 0
  for { set i 1 } { $i < [llength $flops] } { incr i } {
    if { [leaf_gate [leaf_net [lindex $flops $i]]] ne [leaf_gate [leaf_net [lindex $flops [expr {$i - 1}]]]] } {
      incr links
    }
  }
  return $links
}

# The net that feeds each link's end today: a chain's scan input, a flop's
# SI or the scan output buffer's input. Reusing it keeps each link's hold
# buffers with the flop that drives it.
set feeds [dict create]
foreach chain $chains {
  lassign $chain name in_port out_port flops
  set previous $in_port
  foreach flop $flops {
    dict set feeds $previous [[[$::eco_block findInst $flop] findITerm SI] getNet]
    set previous $flop
  }
  set stem [string map {[ _ ] ""} $out_port]
  set buffer [$::eco_block findInst "${stem}_scan_buffer"]
  if { $buffer eq "NULL" } {
    error "ECO: no buffer ${stem}_scan_buffer on $out_port"
  }
  dict set feeds $previous [[$buffer findITerm A] getNet]
}

# New registers: each goes after the last flop of its own leaf, else of its
# clock gate, in the chain that holds that flop
set places [dict create]
set chain_index 0
foreach chain $chains {
  set position 0
  foreach flop [lindex $chain 3] {
    set leaf [leaf_net $flop]
    dict set places leaf $leaf [list $chain_index $position]
    dict set places gate [leaf_gate $leaf] [list $chain_index $position]
    incr position
  }
  incr chain_index
}
set inserts [dict create]
set start [dict create]
foreach name [eco_start_cells] {
  dict set start $name 1
}
set new_flops {}
foreach inst [$::eco_block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $start [$inst getName]] } {
    lappend new_flops [$inst getName]
  }
}
foreach flop [lsort -dictionary $new_flops] {
  set leaf [leaf_net $flop]
  if { [dict exists $places leaf $leaf] } {
    set place [dict get $places leaf $leaf]
  } elseif { [dict exists $places gate [leaf_gate $leaf]] } {
    set place [dict get $places gate [leaf_gate $leaf]]
  } else {
    error "ECO: no chain holds the clock group of $flop"
  }
  dict lappend inserts $place $flop
  dict set feeds $flop [[[$::eco_block findInst $flop] findITerm QN] getNet]
}

set before {}
set joined {}
set chain_index 0
foreach chain $chains {
  lassign $chain name in_port out_port flops
  set order {}
  set position 0
  foreach flop $flops {
    lappend order $flop
    if { [dict exists $inserts [list $chain_index $position]] } {
      lappend order {*}[dict get $inserts [list $chain_index $position]]
    }
    incr position
  }
  lappend before [list $name [llength $flops] [gate_links $flops]]
  lappend joined [list $name $in_port $out_port $order]
  incr chain_index
}

# Cut the core chains again between clock groups (gates, or leaves of one
# gate's tree), so that the longest stays within the allowed share of their
# mean. Each cut stays
# where it was unless a chain would be too long.
set sequence {}
set cuts {}
set ring {}
foreach chain $joined {
  if { [lindex $chain 0] eq "ring" } {
    set ring $chain
    continue
  }
  lappend sequence {*}[lindex $chain 3]
  lappend cuts [llength $sequence]
}
set cuts [lrange $cuts 0 end-1]
set chain_count [expr {[llength $cuts] + 1}]
set total [llength $sequence]
set limit [expr {int(floor($total / double($chain_count) * (1 + $::env(ECO_CHAIN_SPREAD))))}]
set boundaries {}
for { set i 1 } { $i < $total } { incr i } {
  if { [leaf_net [lindex $sequence $i]] ne [leaf_net [lindex $sequence [expr {$i - 1}]]] } {
    lappend boundaries $i
  }
}
set candidates [lsort -integer -unique [concat $boundaries $cuts]]
puts "ECO: core chains after the inserts: [lmap chain [lrange $joined 0 end-1] { llength [lindex $chain 3] }],\
  limit $limit, [llength $candidates] places to cut"

# Choose the cuts by dynamic programming: a kept cut costs nothing, a moved
# one costs one and its distance from the old cut as a fraction
set costs [dict create 0 [list 0.0 {}]]
for { set k 0 } { $k < [llength $cuts] } { incr k } {
  set old [lindex $cuts $k]
  set next [dict create]
  foreach position $candidates {
    set own [expr {$position == $old ? 0.0 : 1.0 + abs($position - $old) / double($total)}]
    set best ""
    dict for {from entry} $costs {
      if { $position <= $from || $position - $from > $limit } {
        continue
      }
      set cost [expr {[lindex $entry 0] + $own}]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost [concat [lindex $entry 1] $position]]
      }
    }
    if { $best ne "" } {
      dict set next $position $best
    }
  }
  set costs $next
}
set best ""
dict for {from entry} $costs {
  if { $total - $from <= $limit && ($best eq "" || [lindex $entry 0] < [lindex $best 0]) } {
    set best $entry
  }
}
if { $best eq "" } {
  error "ECO: no cuts between clock groups keep every core chain within $limit flops"
}
set new_cuts [lindex $best 1]
puts "ECO: cuts $cuts -> $new_cuts"

set final {}
set previous 0
set chain_index 0
foreach cut [concat $new_cuts [list $total]] {
  lassign [lindex $joined $chain_index] name in_port out_port
  lappend final [list $name $in_port $out_port [lrange $sequence $previous [expr {$cut - 1}]]]
  set previous $cut
  incr chain_index
}
lappend final $ring

# Join each link's end to the net that its new first end fed before
set changed 0
foreach chain $final {
  lassign $chain name in_port out_port flops
  set previous $in_port
  foreach flop $flops {
    set iterm [[$::eco_block findInst $flop] findITerm SI]
    set feed [dict get $feeds $previous]
    if { [$iterm getNet] ne $feed } {
      if { [$iterm getNet] ne "NULL" } {
        $iterm disconnect
      }
      $iterm connect $feed
      incr changed
    }
    set previous $flop
  }
  set stem [string map {[ _ ] ""} $out_port]
  set iterm [[$::eco_block findInst "${stem}_scan_buffer"] findITerm A]
  set feed [dict get $feeds $previous]
  if { [$iterm getNet] ne $feed } {
    $iterm disconnect
    $iterm connect $feed
    incr changed
  }
}
puts "ECO: $changed scan links joined anew"

# Chain list in the flow's format, and the chains before and after
set out [open $::env(ECO_DIR)/scan_chains.txt w]
set table [open $::env(ECO_DIR)/scan_chains_report.txt w]
puts $table [format "%-6s %8s %8s %12s %12s" chain before after "links before" "links after"]
set index 0
foreach chain $final {
  lassign $chain name in_port out_port flops
  puts $out "chain $name $in_port $out_port [llength $flops] $flops"
  lassign [lindex $before $index] _ count links
  set line [format "%-6s %8d %8d %12d %12d" $name $count [llength $flops] $links [gate_links $flops]]
  puts $table $line
  puts "ECO: $line"
  incr index
}
close $out
puts $table "core chains: $total flops, mean [format %.1f [expr {$total / double($chain_count)}]], limit $limit"
close $table
puts "ECO: core chains $total flops, limit $limit a chain"

eco_finish $::env(ECO_DIR)/4_scan.odb
