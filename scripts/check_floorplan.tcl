# Floorplan and scan check

set failures {}

proc fail { section message } {
  global failures
  lappend failures $section
  puts "FAIL $section: $message"
}

# Report a section as passed when nothing in it failed
proc pass { section message } {
  global failures
  if { [lsearch -exact $failures $section] < 0 } {
    puts "pass $section: $message"
  }
}

proc um { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the flow settings, and those of a settings file that they include
# from their own folder first
set settings {}
proc read_settings { path } {
  global settings
  if { [catch { open $path } file] } {
    puts "FAIL settings: cannot read $path"
    exit 1
  }
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*include\s+.*?([\w.]+\.mk)\s*$} $line -> included] } {
      read_settings [file join [file dirname $path] $included]
    } elseif { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $file
}
read_settings $::env(CHECK_CONFIG)

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    fail settings "$name is not set in $::env(CHECK_CONFIG)"
    return ""
  }
  return [dict get $settings $name]
}

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
if { [catch { read_def $::env(CHECK_DEF) } message] } {
  puts "FAIL layout: cannot read $::env(CHECK_DEF): $message"
  exit 1
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
if { [$core area] == 0 } {
  fail layout "no rows, so no core area"
}

# ---------------------------------------------------------------------------
# Outline
set width [um [$die dx]]
set height [um [$die dy]]
if { $height <= 0 || abs($width / $height - 2.0) > 0.01 } {
  fail outline [format "die %.2f x %.2f um is not a 2:1 rectangle with the wide edge north" $width $height]
} else {
  pass outline [format "die %.2f x %.2f um" $width $height]
}

# ---------------------------------------------------------------------------
# Utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set cells 0
set unplaced 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif { ![$master isFiller] } {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if { $core_area > 0 } {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
} else {
  set utilization 0
}
# The core is sized for 50% with the synthesized netlist; scan flip-flops
# and repair buffers may take the placed design up to 62%.
set low 45
set high 62
if { $cells == 0 } {
  fail utilization "no standard cells"
} elseif { $unplaced > 0 } {
  fail utilization "$unplaced instances are not placed"
} elseif { $low eq "" || $high eq "" || $utilization < $low || $utilization > $high } {
  fail utilization [format "%.1f%% lies outside %s%% to %s%%" $utilization $low $high]
} else {
  pass utilization [format "%.1f%% (%d cells, %.0f um2 of cells, %.0f um2 of macros, core %.0f um2)" \
                      $utilization $cells $cell_area $macro_area $core_area]
}

# ---------------------------------------------------------------------------
# Macros: count, orientation, pin sides, halos and channels
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set channel [setting BTI_MACRO_CHANNEL]
set pin_side_plan {
  fakeram_256x64 east
  fakeram7_256x32 west
  fakeram7_256x34 east
  fakeram_256x128 west
  fakeregfile_32x46 {west east}
}

proc pin_side { inst } {
  set box [$inst getBBox]
  set xs {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  if { [llength $xs] == 0 } {
    return none
  }
  set xs [lsort -integer $xs]
  set west [expr {[lindex $xs end] - [$box xMin] < [$box getDX] / 10}]
  set east [expr {[$box xMax] - [lindex $xs 0] < [$box getDX] / 10}]
  if { $west } {
    return west
  }
  if { $east } {
    return east
  }
  return mixed
}

if { [llength $macros] != 9 } {
  fail macros "[llength $macros] macros, the plan has 9"
}
set queue_sides {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if { $orient ni {R0 MY MX R180} } {
    fail macros "$name is turned by 90 degrees ($orient)"
    continue
  }
  if { ![dict exists $pin_side_plan $master] } {
    fail macros "$name is a $master, which the plan does not hold"
    continue
  }
  set side [pin_side $inst]
  if { $master eq "fakeregfile_32x46" } {
    lappend queue_sides $side
  } elseif { $side ne [dict get $pin_side_plan $master] } {
    fail macros "$name ($master) has its pins $side, the plan puts them [dict get $pin_side_plan $master]"
  }

  # The pins must face logic: a channel of rows in front of them
  set front [expr {$side eq "west" ? [um [expr {[$box xMin] - [$core xMin]}]] : [um [expr {[$core xMax] - [$box xMax]}]]}]
  if { $front < $channel } {
    fail macros [format "%s faces the core edge %.2f um away with its pins" $name $front]
  }
  foreach other $macros {
    if { $other eq $inst } {
      continue
    }
    set obox [$other getBBox]
    if { [$obox yMin] >= [$box yMax] || [$obox yMax] <= [$box yMin] } {
      continue
    }
    if { $side eq "west" && [$obox xMax] <= [$box xMin] } {
      set gap [um [expr {[$box xMin] - [$obox xMax]}]]
    } elseif { $side eq "east" && [$obox xMin] >= [$box xMax] } {
      set gap [um [expr {[$obox xMin] - [$box xMax]}]]
    } else {
      continue
    }
    if { $gap < $channel - 0.001 } {
      fail macros [format "%s has only %.2f um to %s in front of its pins" $name $gap [$other getName]]
    }
  }
}
if { [lsort $queue_sides] ne {east west} } {
  fail macros "the queue macros have their pins $queue_sides, the plan puts them back to back (west and east)"
}

# Halos: no standard cell within the keep-out of a macro
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    set hx [expr {round($halo_x * [$block getDbUnitsPerMicron])}]
    set hy [expr {round($halo_y * [$block getDbUnitsPerMicron])}]
    if { [$box xMax] > [$mbox xMin] - $hx && [$box xMin] < [$mbox xMax] + $hx &&
         [$box yMax] > [$mbox yMin] - $hy && [$box yMin] < [$mbox yMax] + $hy } {
      incr intruders
      if { $intruders <= 5 } {
        puts "  [$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
}
if { $intruders > 0 } {
  fail halos "$intruders cells lie within a macro halo ($halo_x x $halo_y um)"
} else {
  pass halos "no cell within $halo_x x $halo_y um of a macro"
}
pass macros "[llength $macros] macros, none turned, pins as planned and facing channels of $channel um or more"

# ---------------------------------------------------------------------------
# Pins: north windows in their exact order, the rest on the south edge
proc bus { name first last } {
  set bits {}
  for { set i $first } { $i <= $last } { incr i } {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}
set north [concat \
  lrd_req_valid lrd_req_ready [bus lrd_req_data 0 19] lrd_resp_valid lrd_resp_ready [bus lrd_resp_data 0 127] \
  [bus dispatch_data 0 511] dispatch_valid dispatch_ready \
  preq_valid preq_ready [bus preq_data 0 39] presp_valid presp_ready [bus presp_data 0 127] \
  tload_valid tload_ready [bus tload_data 0 127]]
set south [concat clk ring_clk rst_n ring_rst_n scan_en [bus scan_in 0 7] [bus scan_out 0 7] \
             scan_ring_in scan_ring_out ring_in_valid [bus ring_in_data 0 31] ring_out_valid [bus ring_out_data 0 31]]

proc pin_place { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    return {}
  }
  foreach pin [$bterm getBPins] {
    if { [$pin getPlacementStatus] eq "NONE" } {
      continue
    }
    set box [$pin getBBox]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] [$layer getName]]
  }
  return {}
}

set missing {}
set previous_x -1
foreach name $north {
  set place [pin_place $name]
  if { $place eq {} } {
    lappend missing $name
    continue
  }
  lassign $place x y0 y1 layer
  if { $y1 != [$die yMax] } {
    fail pins "$name is not on the north edge"
  }
  if { $x <= $previous_x } {
    fail pins "$name is out of the west-to-east order"
  }
  set previous_x $x
}
foreach name $south {
  set place [pin_place $name]
  if { $place eq {} } {
    lappend missing $name
    continue
  }
  lassign $place x y0 y1 layer
  if { $y0 != [$die yMin] } {
    fail pins "$name is not on the south edge"
  }
}
if { [llength $missing] > 0 } {
  fail pins "[llength $missing] pins are missing or not placed, first [lindex $missing 0]"
}
set listed [concat $north $south]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact $listed [$bterm getName]] < 0 } {
    fail pins "[$bterm getName] is in neither the north nor the south list"
  }
}
pass pins "[llength $north] north pins in the frozen order, [llength $south] south pins"

# ---------------------------------------------------------------------------
# Routing layers: signals M2 to M7, supply straps on M8 and M9
if { [setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7" } {
  fail layers "signal layers are [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not M2 to M7"
}
set signal_layers {M2 M3 M4 M5 M6 M7}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getName] ni $signal_layers } {
        fail layers "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
# Routed wires may also use M1, where the router reaches the cells' pins
set wire_layers [linsert $signal_layers 0 M1]
set wire_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" || [$net isSpecial] } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op in $wire_ops } {
      set layer [[$decoder getLayer] getName]
      if { $layer ni $wire_layers } {
        fail layers "net [$net getName] is wired on $layer"
        break
      }
    }
  }
}
# The queue register files carry M5 and M6 supply straps of their own, up to
# a keep-out's width past their outline
set queue_areas {}
set halo [lindex [setting MACRO_PLACE_HALO] 0]
if { $halo eq "" } {
  set halo 0.0
}
foreach inst [$block getInsts] {
  if { [string match fakeregfile* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend queue_areas [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
                           [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
  }
}
proc in_queue_area { shape } {
  foreach area $::queue_areas {
    lassign $area x0 y0 x1 y1
    if { [um [$shape xMin]] >= $x0 && [um [$shape yMin]] >= $y0 && [um [$shape xMax]] <= $x1 && [um [$shape yMax]] <= $y1 } {
      return 1
    }
  }
  return 0
}

set supply_shapes 0
set queue_straps 0
set strap_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    fail layers "no supply net $net_name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        continue
      }
      incr supply_shapes
      set layer [[$shape getTechLayer] getName]
      set long [expr {max([um [$shape getDX]], [um [$shape getDY]])}]
      if { $layer in {M5 M6} && $long > 0.5 && [in_queue_area $shape] } {
        incr queue_straps
        continue
      }
      if { $layer in {M3 M4 M5 M6 M7} && $long > 0.5 } {
        fail layers [format "%s has a %.2f um wire on %s, where only via stacks may be" $net_name $long $layer]
        break
      }
      if { $long > 0.5 } {
        dict set strap_layers $layer 1
      }
    }
  }
}
if { [lsort [dict keys $strap_layers]] ne {M1 M2 M8 M9} } {
  fail layers "supply rails and straps lie on [lsort [dict keys $strap_layers]], the plan has M1 M2 M8 M9"
}
pass layers "signals M2 to M7, supply on M1 M2 M8 M9 with only via stacks between ($supply_shapes shapes), and $queue_straps M5 and M6 straps over the queue macros"

# ---------------------------------------------------------------------------
# Scan chains, traced through the netlist

proc is_scan_flop { inst } {
  return [regexp {^SDFH} [[$inst getMaster] getName]]
}

# Driver of a net, through buffers and inverters: a port name or an instance
proc source_of { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return {none ""}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV|HB|ICG)} $master] } {
      set input [expr {[regexp {^ICG} $master] ? [$inst findITerm CLK] : ""}]
      if { $input eq "" } {
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            set input $iterm
          }
        }
      }
      set net [$input getNet]
      continue
    }
    return [list inst $inst]
  }
  return {none ""}
}

proc clock_root { inst } {
  lassign [source_of [[$inst findITerm CLK] getNet]] kind what
  return [expr {$kind eq "port" ? $what : "unknown"}]
}

# Next element after a flip-flop or port net: the one SI pin that it
# feeds, else the scan output port, searched through buffers and inverters
proc chain_next { net out_port } {
  set scan_inputs {}
  set ports {}
  set nets [list $net]
  set seen {}
  while { [llength $nets] > 0 && [dict size $seen] < 256 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI" } {
        lappend scan_inputs $inst
      } elseif { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        foreach pin [$inst getITerms] {
          if { [$pin isOutputSignal] } {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  if { [llength $scan_inputs] == 1 } {
    return [list flop [lindex $scan_inputs 0]]
  }
  if { [llength $scan_inputs] > 1 } {
    return [list fork ""]
  }
  if { [lsearch -exact $ports $out_port] >= 0 } {
    return [list port $out_port]
  }
  return [list end ""]
}

set chain_count [setting BTI_SCAN_CHAINS]
set scan_total 0
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] } {
    incr scan_total
  }
}
set in_chain {}
set lengths {}
set chain_specs {}
for { set i 0 } { $i < $chain_count } { incr i } {
  lappend chain_specs [list "core$i" "scan_in\[$i\]" "scan_out\[$i\]" clk]
}
lappend chain_specs [list ring scan_ring_in scan_ring_out ring_clk]

foreach spec $chain_specs {
  lassign $spec chain in_port out_port clock
  set bterm [$block findBTerm $in_port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    fail scan "$chain: no net on $in_port"
    continue
  }
  set net [$bterm getNet]
  set count 0
  set last ""
  set ended ""
  while { 1 } {
    lassign [chain_next $net $out_port] kind what
    if { $kind eq "flop" } {
      set name [$what getName]
      if { [dict exists $in_chain $name] } {
        set ended "a loop at $name"
        break
      }
      dict set in_chain $name $chain
      if { [clock_root $what] ne $clock } {
        fail scan "$chain: $name is clocked by [clock_root $what], not $clock"
      }
      incr count
      set last $what
      set net [[$what findITerm QN] getNet]
      continue
    }
    if { $kind eq "port" } {
      set ended $what
    } else {
      set ended "a $kind"
    }
    break
  }
  if { $ended ne $out_port } {
    fail scan "$chain from $in_port ends at $ended after $count flip-flops, not at $out_port"
    continue
  }
  if { $count == 0 } {
    fail scan "$chain is empty"
    continue
  }

  # A chain must not end on the first stage of a synchronizer
  lassign [source_of [[$last findITerm D] getNet]] kind what
  if { ($kind eq "port" && $what in {rst_n ring_rst_n}) ||
       ($kind eq "inst" && [[$what getMaster] isSequential] && [$what findITerm CLK] ne "NULL" &&
        [clock_root $what] ne $clock) } {
    fail scan "$chain ends on [$last getName], the first stage of a synchronizer"
  }
  if { $chain ne "ring" } {
    lappend lengths $count
  }
  puts "  $chain: $in_port -> $out_port, $count flip-flops"
}

# Every scan flip-flop in one chain, and scan_en on every SE pin
set orphans [expr {$scan_total - [dict size $in_chain]}]
if { $scan_total == 0 } {
  fail scan "no scan flip-flops"
} elseif { $orphans > 0 } {
  fail scan "$orphans of $scan_total scan flip-flops are in no chain"
}
set loose_enables 0
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] } {
    lassign [source_of [[$inst findITerm SE] getNet]] kind what
    if { $kind ne "port" || $what ne "scan_en" } {
      incr loose_enables
    }
  }
}
if { $loose_enables > 0 } {
  fail scan "$loose_enables scan enable pins are not driven from scan_en"
}
if { [llength $lengths] == $chain_count && $chain_count > 0 } {
  set lengths [lsort -integer $lengths]
  if { [lindex $lengths end] > 1.1 * [lindex $lengths 0] } {
    fail scan "core chains range from [lindex $lengths 0] to [lindex $lengths end] flip-flops, over 10% apart"
  }
}
pass scan "$chain_count core chains of [lindex $lengths 0] to [lindex $lengths end] and one ring chain, $scan_total flip-flops, all from scan_en"

# ---------------------------------------------------------------------------
if { [llength $failures] > 0 } {
  puts "Floorplan check: [llength $failures] failures in [lsort -unique $failures]"
  exit 1
}
puts "Floorplan check: all sections pass"
exit 0
