# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set channel $::env(BTI_MACRO_CHANNEL)
set halo $::env(MACRO_ROWS_HALO_X)

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if { [llength $found] == 0 } {
    utl::error FLW 501 "No instance of $master_name in the netlist."
  }
  return $found
}

proc master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] \
            [expr {[$master getHeight] / double($dbu)}]]
}

# Snap y to the M4 pitch, so that the macro pins sit on M4 tracks
proc on_grid_y { y } {
  set step 0.048
  return [format %.3f [expr {ceil($y / $step - 1e-6) * $step}]]
}

proc put_macro { name x y orientation } {
  set x [format %.3f $x]
  set y [on_grid_y $y]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts "Placed $name at $x $y $orientation"
}

# The fakeram pins lie on the west edge of the master (R0); MY puts them east.
# Stacked macros keep four M4 pitches apart, because the supply bars at
# their edges break the M4 spacing when they abut.
set stack_gap 0.192

# Cache, west: position words at the edge, pins east
lassign [master_size fakeram_256x64] wide_w wide_h
set y $core_y0
foreach name [macros_of fakeram_256x64] {
  put_macro $name $core_x0 $y MY
  set y [expr {$y + $wide_h + $stack_gap}]
}

# Cache: 32-bit position words across the channel, pins west
lassign [master_size fakeram7_256x32] narrow_w narrow_h
set narrow_x [expr {$core_x0 + $wide_w + $channel}]
set y $core_y0
foreach name [macros_of fakeram7_256x32] {
  put_macro $name $narrow_x $y R0
  set y [expr {$y + $narrow_h + $stack_gap}]
}

# Cache: tag word back to back with the 32-bit words, pins east toward the compare
lassign [master_size fakeram7_256x34] tag_w tag_h
set tag_x [expr {$narrow_x + $narrow_w + $halo}]
set tag_y [expr {$core_y0 + ($y - $stack_gap - $core_y0 - $tag_h) / 2.0}]
foreach name [macros_of fakeram7_256x34] {
  put_macro $name $tag_x $tag_y MY
}

# Term table, east edge: both banks with pins west, the channel between
# them opening north under the term-load pins
lassign [master_size fakeram_256x128] table_w table_h
set x [expr {$core_x1 - $table_w}]
foreach name [lsort -decreasing -dictionary [macros_of fakeram_256x128]] {
  put_macro $name $x $core_y0 R0
  set x [expr {$x - $channel - $table_w}]
}

# Parked-term queue, back to back with pins west and east. The pair draws the
# block's densest supply current, about 8 mA each from its clock alone, so it
# is centred on the bump column nearest 0.42 of the core width and midway
# between the first two bump rows, where one VDD and one VSS pad feed the
# straps over it directly. The bump array is the one of the drop analysis.
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
set bump_pitch $::env(BTI_BUMP_PITCH)
set bump_pad $::env(BTI_BUMP_PAD)
set columns [expr {int(($die_w - $bump_pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_h - $bump_pad) / $bump_pitch) + 1}]
set column0 [expr {($die_w - ($columns - 1) * $bump_pitch) / 2.0}]
set row0 [expr {($die_h - ($rows - 1) * $bump_pitch) / 2.0}]
set planned [expr {$core_x0 + 0.42 * ($core_x1 - $core_x0)}]
set queue_centre [expr {$column0 + round(($planned - $column0) / $bump_pitch) * $bump_pitch}]

lassign [master_size fakeregfile_32x46] queue_w queue_h
set queue_x [expr {$queue_centre - $queue_w - $halo / 2.0}]
set queue_y [expr {$row0 + $bump_pitch / 2.0 - $queue_h / 2.0}]
set orientation R0
foreach name [macros_of fakeregfile_32x46] {
  put_macro $name $queue_x $queue_y $orientation
  set queue_x [expr {$queue_x + $queue_w + $halo}]
  set orientation MY
}
