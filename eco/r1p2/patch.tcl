# Release 1.2.1 ECO, step 1: netlist patch

source $::env(ECO_SCRIPTS)/load.tcl
set db [ord::get_db]
file delete $::env(ECO_DIR)/slack.txt $::env(ECO_DIR)/seconds.txt

# Keep the start's cells and nets for the later steps
set out [open $::env(ECO_DIR)/start_cells.txt w]
foreach inst [$::eco_block getInsts] {
  if { ![[$inst getMaster] isFiller] } {
    puts $out [list [$inst getName] {*}[$inst getLocation]]
  }
}
close $out
set out [open $::env(ECO_DIR)/start_nets.txt w]
dict for {name pins} [eco_net_state] {
  puts $out [list $name $pins]
}
close $out

# Read the patch
set handle [open $::env(ECO_PATCH)]
set lines [split [read $handle] "\n"]
close $handle
set registers {}
set cells {}
set reconnects {}
foreach line $lines {
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  set fields [split [lindex [split $line "#"] 0] "\t"]
  set fields [lsearch -all -inline -not -exact $fields ""]
  switch [lindex $fields 0] {
    register  { lappend registers [lrange $fields 1 end] }
    cell      { lappend cells [lrange $fields 1 end] }
    reconnect { lappend reconnects [lrange $fields 1 end] }
    default   { error "ECO: unknown patch line: $line" }
  }
}
puts "ECO: patch of [llength $registers] registers, [llength $cells] cells, [llength $reconnects] reconnections"

# Net of a patch reference: a patch net, a pin of a database cell or a port
proc patch_net { reference } {
  if { [string index $reference 0] ne "@" } {
    set net [$::eco_block findNet $reference]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $::eco_block $reference]
    }
    return $net
  }
  if { [regexp {^@port:(.*)$} $reference -> port] } {
    set bterm [$::eco_block findBTerm $port]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      error "ECO: no net on port $port"
    }
    return [$bterm getNet]
  }
  if { [regexp {^@pin:(.*):([^:]+)$} $reference -> name pin] } {
    set inst [$::eco_block findInst $name]
    if { $inst eq "NULL" } {
      error "ECO: no cell $name in the database"
    }
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "ECO: cell $name has no pin $pin"
    }
    if { [$iterm getNet] eq "NULL" } {
      $iterm connect [odb::dbNet_create $::eco_block "eco_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
    }
    return [$iterm getNet]
  }
  error "ECO: bad reference $reference"
}

proc connect_pins { inst connections } {
  foreach connection $connections {
    lassign [split $connection =] pin reference
    if { $pin eq "CLK" && [string match {@*} $reference] && [[$inst getMaster] isSequential] } {
      continue
    }
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "ECO: [[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect [patch_net $reference]
  }
}

# New registers as the scan flop of the same drive and threshold voltage;
# their clock and scan pins are joined in later steps
set clocks [open $::env(ECO_DIR)/register_clocks.txt w]
foreach register $registers {
  # Escape the bus brackets as the database's own register names have them
  set name [string map {[ \\[ ] \\]} [lindex $register 0]]
  if { ![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [lindex $register 1] -> drive suffix] } {
    error "ECO: register $name is a [lindex $register 1], not a DFFHQN"
  }
  if { [$::eco_block findInst $name] ne "NULL" } {
    error "ECO: register $name is in the database already"
  }
  set inst [odb::dbInst_create $::eco_block [$db findMaster "SDFHx${drive}_$suffix"] $name]
  connect_pins $inst [lrange $register 2 end]
  foreach connection [lrange $register 2 end] {
    if { [string match CLK=* $connection] } {
      puts $clocks "$name\t[string range $connection 4 end]"
    }
  }
}
close $clocks

# Cone cells
foreach cell $cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "ECO: no master $master_name"
  }
  connect_pins [odb::dbInst_create $::eco_block $master $name] [lrange $cell 2 end]
}

# Changed registers take their new inputs; the old nets may be left dead
set dead {}
foreach reconnect $reconnects {
  lassign $reconnect name pin reference
  set iterm [[$::eco_block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $reference]
  lappend dead [$old getName]
  puts "ECO: $name/$pin from [$old getName] to [[$iterm getNet] getName]"
}

# Sweep what drove only the old inputs: cells whose outputs are all unread
set removed {}
while { [llength $dead] > 0 } {
  set net [$::eco_block findNet [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if { $net eq "NULL" } {
    continue
  }
  if { [llength [eco_loads $net]] > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver [eco_driver $net]
  if { $driver eq "NULL" } {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if { ![eco_is_logic $inst] } {
    continue
  }
  set unread 1
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      if { [llength [eco_loads [$iterm getNet]]] > 0 || [llength [[$iterm getNet] getBTerms]] > 0 } {
        set unread 0
      }
    } else {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  if { !$unread } {
    continue
  }
  lappend removed "[$inst getName]\t[[$inst getMaster] getName]"
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  lappend dead {*}$inputs
}
set out [open $::env(ECO_DIR)/removed_cells.txt w]
puts $out [join $removed "\n"]
close $out
puts "ECO: [llength $removed] cells swept from the old cones, listed in $::env(ECO_DIR)/removed_cells.txt"

eco_finish $::env(ECO_DIR)/1_patch.odb
