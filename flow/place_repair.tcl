# Setup repair after placement

# Aim for the 40 ps setup margin that the frozen block must keep at the
# slow corner, so that the clock tree and routing start with room to spare.
# Cones of logic are not rebuilt, to keep the netlist easy to prove equal.
estimate_parasitics -placement
repair_timing -setup -setup_margin 40 -skip_remap
