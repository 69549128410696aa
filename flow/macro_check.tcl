# Macro placement check

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set faults 0
set macros {}

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]

  # Check status, outline, grid and orientation
  if { ![$inst isFixed] } {
    puts "Macro $name is not fixed."
    incr faults
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "Macro $name lies outside the core."
    incr faults
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    puts "Macro $name is off the manufacturing grid."
    incr faults
  }
  if { [$inst getOrient] ni {R0 MY MX R180} } {
    puts "Macro $name is turned by 90 degrees ([$inst getOrient])."
    incr faults
  }
}

# Check overlaps between macros
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr {$i + 1}] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      puts "Macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap."
      incr faults
    }
  }
}

if { [llength $macros] != 9 } {
  puts "Found [llength $macros] macros, expected 9."
  incr faults
}
if { $faults > 0 } {
  utl::error FLW 520 "Illegal macro placement: $faults faults."
}
puts "Macro placement: [llength $macros] macros, legal."
