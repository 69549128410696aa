# Power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, joined to the M9 straps by via stacks
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# Put a VSS and a VDD strap in every 3 um. Straps under 1 um wide need only
# 0.5 um of spacing on M9, so 0.96 um straps cover 64% of the layer, and
# every macro, the 6.08 um register files included, is crossed by at least
# two straps of each net. The offset is to the centre line of the first
# (VSS) strap.
set strap_width 0.96
set strap_pitch 3.0
add_pdn_stripe -grid core -layer M9 -width $strap_width \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -pitch $strap_pitch -offset 0.84

# Keep the stacks three cuts wide, as the signal layers they cross would
# otherwise lose a strap's width of tracks on M3 to M5 at every rail.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 3

# M8 straps over every rail, in a grid of their own. They touch the M8 pads
# of their rail's stacks, which tie them to the rail and to the M9 straps,
# so the grid needs no vias of its own. Followpins stop with the rows, so
# the M8 straps stay clear of the macros and their keep-outs.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.2 -followpins

# Macros: M4 supply bars straight up to the M9 straps, in stacks as narrow
# as the rails' so that the patches the grid builder adds on M5 and M6 stay
# short over the memories that signals cross.
define_pdn_grid -macro -name macros -cells {fakeram.*} -voltage_domains CORE -halo {0 0}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114 -max_columns 3

# The queue register files draw about 5 mW each from their clock alone, on
# 6 um of width. Give their stacks the strap's full width.
define_pdn_grid -macro -name queue -cells {fakeregfile.*} -voltage_domains CORE -halo {0 0}
add_pdn_connect -grid queue -layers {M4 M9} -cut_pitch 0.114
