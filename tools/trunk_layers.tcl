# Clock trunk layers

# laypnr's set_net_routing keeps the trunk nets, found by flow/clock_trunk.tcl,
# on M5 to M7; the routers leave that range only on the way into pins.
foreach net $trunk {
  set_net_routing -layers M5-M7 [get_nets [$net getName]]
}
puts "Clock trunk: [llength $trunk] nets held to M5 to M7"
