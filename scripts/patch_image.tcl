# Patch picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Print the count, extent and mean centre of a group of cells in um
proc report_group { label cells } {
  set xs {}
  set ys {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2 / $::micron}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2 / $::micron}]
  }
  set count [llength $cells]
  puts [format "Patch image: %d %s, x %.1f to %.1f um (mean %.1f), y %.1f to %.1f um (mean %.1f)" $count $label \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [expr {[tcl::mathop::+ {*}$xs] / $count}] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}

# Draw the routed layout without the M8 and M9 straps, before any highlight
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
  [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
save_image -area $area -width 1000 \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false} \
  -display_option {Layers/V7 false} \
  $::env(IMAGE_LAYOUT)
puts "Wrote $::env(IMAGE_LAYOUT)"

# Read the cell names of the start DEF
set start_cells [dict create]
set source [open $::env(START_DEF)]
set inside 0
while { [gets $source line] >= 0 } {
  if { [string match {COMPONENTS *} $line] } {
    set inside 1
  } elseif { [string match {END COMPONENTS*} $line] } {
    break
  } elseif { $inside && [regexp {^\s*- (\S+) } $line -> name] } {
    dict set start_cells [string map {\\ {}} $name] 1
  }
}
close $source
if { [dict size $start_cells] == 0 } {
  utl::error FLW 597 "No cells in $::env(START_DEF)."
}
puts "Patch image: [dict size $start_cells] cells in the start DEF"

# Highlight the cells that the start lacks, the new registers apart
set new_cells [dict create]
set registers {}
set logic {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells [string map {\\ {}} $name]]
       || [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]] } {
    continue
  }
  dict set new_cells $name 1
  if { [regexp {owner_here|head_owned_here} $name] } {
    gui::highlight_inst $name 1
    lappend registers $inst
  } else {
    gui::highlight_inst $name 0
    lappend logic $inst
  }
}
if { [llength $registers] == 0 || [llength $logic] == 0 } {
  utl::error FLW 598 "No new registers or no new logic cells in $::env(DEF_IN)."
}
report_group "new registers" $registers
report_group "other new cells" $logic

# Mark the start's tag compare as flow/compare_padding.tcl pads it: the
# fan-in of the match registers back to registers, with the ID registers
set front {}
foreach inst [$block getInsts] {
  if { [string match {core.tracker.match_q*} [$inst getName]] } {
    lappend front $inst
  }
}
set seen [dict create]
set compare {}
while { [llength $front] > 0 } {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set cell [$driver getInst]
        set name [$cell getName]
        if { ![$driver isOutputSignal] || [dict exists $seen $name] } {
          continue
        }
        dict set seen $name 1
        set register [regexp {^(SDF|DFF|ICG|fake)} [[$cell getMaster] getName]]
        if { $register && ![string match {core.tracker.entries*.id_here*} $name] } {
          continue
        }
        if { ![dict exists $new_cells $name] } {
          gui::highlight_inst $name 2
          lappend compare $cell
        }
        if { !$register } {
          lappend next $cell
        }
      }
    }
  }
  set front $next
}
if { [llength $compare] == 0 } {
  utl::error FLW 599 "No tracker compare in $::env(DEF_IN)."
}
report_group "cells of the padded compare" $compare

# Draw the highlights and the macros alone, on black, for the overlay
save_image -area $area -width 1000 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE_PATCH)
puts "Wrote $::env(IMAGE_PATCH)"
