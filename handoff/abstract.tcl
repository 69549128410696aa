# Hand-off abstract and netlists

read_db $::env(HANDOFF_DB)
set out $::env(HANDOFF_DIR)

# Block every layer that the block uses over its whole area, so that the
# chip routes nothing across it; pins and supply straps stay open
write_abstract_lef -bloat_occupied_layers $out/bti.lef
puts "Hand-off: wrote $out/bti.lef"

# Write the physical netlist: every cell, fill, tap and decap included,
# with its supply connections
write_verilog -include_pwr_gnd $out/bti_physical.v
puts "Hand-off: wrote $out/bti_physical.v"

# Find the masters without signal pins (taps, fill, decap)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical_only [$master getName]
    }
  }
}

# Write the logical netlist without them and without supply ports
write_verilog -remove_cells $physical_only $out/bti.v
puts "Hand-off: wrote $out/bti.v without [llength $physical_only] physical-only masters"
