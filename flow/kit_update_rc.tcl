# Layer estimates of the kit update

# Read the platform's values, the supply layers' resistance and the
# update's layer values
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/upper_layer_rc.tcl
source $::env(BTI_LAYER_RC)

# Sum of the capacitance per um of M2 to M7 in a file of set_layer_rc lines
proc signal_layer_capacitance { path } {
  set file [open $path]
  set sum 0.0
  set layers 0
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*set_layer_rc\s+-layer\s+M([2-7])\s.*-capacitance\s+(\S+)} $line -> layer value] } {
      set sum [expr {$sum + $value}]
      incr layers
    }
  }
  close $file
  if { $layers != 6 } {
    error "kit_update_rc: $path gives $layers of the capacitances of M2 to M7"
  }
  return $sum
}

# Raise the platform's signal and clock wire estimates by the update's
# mean factor over M2 to M7. They are single values that set_layer_rc
# leaves as they were, and placement and the clock tree estimate with them.
set factor [expr {[signal_layer_capacitance $::env(BTI_LAYER_RC)] \
                    / [signal_layer_capacitance $::env(PLATFORM_DIR)/setRC.tcl]}]
set platform [open $::env(PLATFORM_DIR)/setRC.tcl]
set wires 0
foreach line [split [read $platform] "\n"] {
  if { [regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line \
          -> kind resistance capacitance] } {
    set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    incr wires
  }
}
close $platform
if { $wires != 2 } {
  error "kit_update_rc: the platform's layer file gives $wires of the signal and clock wire values"
}
puts [format "Kit update: layer estimates of %s, wire estimates %.4f times the platform's" \
        $::env(BTI_LAYER_RC) $factor]
