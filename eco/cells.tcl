# Instance list of a database

read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write one line per instance: name, master, kind, place in um, orientation
set out [open $::env(ECO_CELLS_OUT) w]
puts $out "# instance\tmaster\tkind\tx\ty\torient\tstatus"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master isFiller] } {
    set kind fill
  } elseif { [$master getType] eq "CORE_WELLTAP" } {
    set kind tap
  } else {
    set kind cell
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] [$master getName] $kind \
               [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [$inst getPlacementStatus]]
}
close $out
puts "Cells: [llength [$block getInsts]] instances of $::env(ECO_DB_IN) in $::env(ECO_CELLS_OUT)"
