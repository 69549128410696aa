# Placed netlist

read_db $::env(NETLIST_IN)

# Leave out cells without signal pins (taps, fill, decap)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(NETLIST_OUT)
puts "Wrote $::env(NETLIST_OUT) without [llength $physical_only] physical-only masters"
