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

# Queue register files: each draws about 8 mA on 6 um of width, more than
# the stacks of a plain macro grid carry, because every stack has a single
# V5 cut (the M5 landing over a 96 nm bar is too short for more) and the
# current runs down the M9 straps alone. Their grid puts an M5 strap
# under every M9 strap that crosses them and an M6 strap over every supply
# bar, so that each bar is tied to M5 along its length, V5 gets wide cuts
# and the M6 straps carry the current to short M6-M9 stacks. Each strap is
# aligned to the core grid's M9 strap above it, so every instance needs a
# grid of its own. M5 stays under its 480 nm width limit, M6 straps lie on
# the bars' 1.536 um pitch, and the M6-M9 stacks keep three columns and
# plain cuts so that their M7 pads stay under M7's 640 nm width limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_vss_strap [expr {[[$block getCoreArea] xMin] / double($dbu) + 0.84}]
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  set x0 [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set offset [expr {$first_vss_strap + ceil(($x0 - $first_vss_strap) / $strap_pitch) * $strap_pitch - $x0}]
  set grid queue_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  define_pdn_grid -macro -name $grid -instances [list [regsub -all {[][\\.]} [$inst getName] {\\&}]] \
    -voltage_domains CORE -halo {0 0}
  add_pdn_stripe -grid $grid -layer M5 -width 0.408 -spacing [expr {$strap_pitch / 2 - 0.408}] \
    -pitch $strap_pitch -offset [format %.3f $offset]
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.48 -pitch 1.536 -offset 0.096
  add_pdn_connect -grid $grid -layers {M4 M5} -cut_pitch 0.114
  add_pdn_connect -grid $grid -layers {M5 M6} -cut_pitch 0.114
  add_pdn_connect -grid $grid -layers {M6 M9} -cut_pitch 0.114 -max_columns 3 -dont_use_vias {.*widePWR.*}
}
