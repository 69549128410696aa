# Power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, joined to the M9 straps by via stacks
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Put a VSS and a VDD strap in every 5.4 um, so that even the narrowest
# macro (6.08 um) has both over its M4 supply pins.
add_pdn_stripe -grid core -layer M9 -width 0.32 -spacing 2.38 -pitch 5.4 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114

# M8 straps across the M9 ones, in a grid of their own: the grid builder
# finds no path from the rails through M8 when both are in one grid. Each
# strap is centred midway between two rails (the offset is to the centre
# line), narrow enough to clear the M8 pads and V8 cuts of the rails' via
# stacks on both sides. A strap over a rail would meet that rail's stacks
# with vias of its own, whose cuts then break the V8 spacing.
set row 0.27
set width 0.08
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $width -spacing [expr {10 * $row - $width}] \
  -pitch 5.4 -offset [expr {10.5 * $row}]
add_pdn_stripe -grid mesh -layer M9 -width 0.32 -spacing 2.38 -pitch 5.4 -offset 1.2
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# Macros: M4 supply pins straight up to the M9 straps
define_pdn_grid -macro -name macros -cells {fakeram.* fakeregfile.*} \
  -voltage_domains CORE -halo {0 0}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114
