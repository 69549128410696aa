# Scan chain procedures

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

proc sinks { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}

# Remove what drove a net that now has no load: ties and buffers, back to
# the first net that still has other loads.
proc remove_dead_driver { net } {
  while { $net ne "NULL" && [llength [sinks $net]] == 0 && [llength [$net getBTerms]] == 0 } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set inputs {}
      foreach pin [$inst getITerms] {
        if { [$pin isInputSignal] } {
          lappend inputs $pin
        }
      }
      if { [llength $inputs] > 1 } {
        return
      }
      if { [llength $inputs] == 1 } {
        set next [[lindex $inputs 0] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Follower of a flip-flop: the one flip-flop whose D is its only load,
# directly or through one buffer or inverter. Such pairs (synchronizers,
# shift registers) stay next to each other in a chain, so that no chain
# ends on a synchronizer's first stage. Scan inputs and the scan output
# buffers are no loads here, so that stitched chains give the same answer.
proc follower { inst scan_set } {
  set net [[$inst findITerm QN] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  for { set depth 0 } { $depth < 2 } { incr depth } {
    set loads {}
    foreach load [sinks $net] {
      if { [[$load getMTerm] getName] ne "SI" && ![string match *_scan_buffer [[$load getInst] getName]] } {
        lappend loads $load
      }
    }
    if { [llength $loads] != 1 || [llength [$net getBTerms]] > 0 } {
      return ""
    }
    set load [lindex $loads 0]
    set load_inst [$load getInst]
    if { [dict exists $scan_set [$load_inst getName]] } {
      if { [[$load getMTerm] getName] eq "D" } {
        return [$load_inst getName]
      }
      return ""
    }
    set outputs {}
    set inputs 0
    foreach pin [$load_inst getITerms] {
      if { [$pin isOutputSignal] } {
        lappend outputs $pin
      } elseif { [$pin isInputSignal] } {
        incr inputs
      }
    }
    if { $inputs != 1 || [llength $outputs] != 1 } {
      return ""
    }
    set net [[lindex $outputs 0] getNet]
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}

# Group followers behind their leaders; a unit is a list of flip-flops
proc make_units { flops scan_set } {
  set domain {}
  foreach name $flops {
    dict set domain $name 1
  }
  set next {}
  set led {}
  foreach name $flops {
    set follow [follower [[ord::get_db_block] findInst $name] $scan_set]
    if { $follow ne "" && [dict exists $domain $follow] && ![dict exists $led $follow] && $follow ne $name } {
      dict set next $name $follow
      dict set led $follow 1
    }
  }
  set units {}
  set seen {}
  foreach name $flops {
    if { [dict exists $led $name] } {
      continue
    }
    set unit {}
    while { $name ne "" && ![dict exists $seen $name] } {
      dict set seen $name 1
      lappend unit $name
      set name [expr {[dict exists $next $name] ? [dict get $next $name] : ""}]
    }
    lappend units $unit
  }
  # Loops of followers have no leader: start them anywhere
  foreach name $flops {
    if { ![dict exists $seen $name] } {
      set unit {}
      while { $name ne "" && ![dict exists $seen $name] } {
        dict set seen $name 1
        lappend unit $name
        set name [expr {[dict exists $next $name] ? [dict get $next $name] : ""}]
      }
      lappend units $unit
    }
  }
  return $units
}
