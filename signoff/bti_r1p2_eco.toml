# Vanuatu-BTI release 1.2.1, the slow-atom fix as a functional ECO of release 1.2

include = ["signoff/bti_r1p2_eco.limits.toml", "signoff/bti_r1p2_eco_power.toml"]
design = "design_r1p2_eco.json"
patience = 3

[files]
synth = "build/r1p2_eco/synth/bti.v"
def = "build/r1p2_eco/final/bti.def"
gds = "build/r1p2_eco/final/bti.gds"

# The kit update's wire capacitance, 10% up on M2 to M5 and 6% on M6 and M7,
# at every corner
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_update/rcx_patterns_scaled.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_update/rcx_patterns_scaled.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_update/rcx_patterns_scaled.rules"

[[mode]]
name = "func"
sdc = ["constraints/r1p2/bti_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/r1p2/bti_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# The three released benches, which the level's own bench repeats test for
# test, keep judging its RTL at the grade's clock
[[extra_bench]]
top = "bti_tb"
files = ["tb/bti_ref.sv", "tb/bti_handshake_check.sv", "tb/bti_local_memory.sv", "tb/bti_network.sv", "tb/bti_dispatch_sink.sv", "tb/bti_ring_host.sv", "tb/bti_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=resident", "+test=review", "+test=core_reset", "+test=ring_reset", "+test=bad_response", "+test=conflicts", "+test=tracker_full", "+test=alias", "+test=stalls", "+test=random +seed=3", "+test=random +seed=8"]

[[extra_bench]]
top = "bti_r1p1_tb"
files = ["tb/bti_ref.sv", "tb/bti_handshake_check.sv", "tb/bti_local_memory.sv", "tb/bti_network.sv", "tb/bti_dispatch_sink.sv", "tb/bti_ring_host.sv", "tb/r1p1/bti_base_tests.sv", "tb/r1p1/bti_sched_tests.sv", "tb/r1p1/bti_victim_tests.sv", "tb/r1p1/bti_r1p1_tb.sv"]
inc = ["tb/r1p1"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=resident,tracker_starve,victim_tentative", "+test=review,release_backpressure,victim_held_set", "+test=core_reset,reset_burst,victim_lru", "+test=ring_reset,stamp_change,victim_tentative:2", "+test=bad_response,bad_burst,victim_held_set:2", "+test=conflicts,fill_release,victim_lru:2", "+test=tracker_full,release_backpressure:2,park_full", "+test=alias,merge_offer", "+test=stalls,park_mid_fill", "+test=random:3,sustained", "+test=random:8,sustained_shared"]

[[extra_bench]]
top = "bti_r1p2_tb"
files = ["tb/bti_ref.sv", "tb/bti_handshake_check.sv", "tb/bti_local_memory.sv", "tb/bti_network.sv", "tb/bti_dispatch_sink.sv", "tb/bti_ring_host.sv", "tb/r1p1/bti_base_tests.sv", "tb/r1p1/bti_sched_tests.sv", "tb/r1p1/bti_victim_tests.sv", "tb/r1p2/bti_workload_tests.sv", "tb/r1p2/bti_r1p2_tb.sv"]
inc = ["tb/r1p1"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=resident,tracker_starve,victim_tentative", "+test=review,release_backpressure,victim_held_set", "+test=core_reset,reset_burst,victim_lru", "+test=ring_reset,stamp_change,victim_tentative:2", "+test=bad_response,bad_burst,victim_held_set:2", "+test=conflicts,fill_release,victim_lru:2", "+test=tracker_full,release_backpressure:2,park_full", "+test=alias,merge_offer", "+test=stalls,park_mid_fill,workload_444", "+test=random:3,sustained", "+test=random:8,sustained_shared"]

# The reset bench: term loads, answers and ring words around a core or ring reset, and a
# core reset during a snapshot
[[extra_bench]]
top = "bti_reset_tb"
files = ["tb/bti_ref.sv", "tb/bti_handshake_check.sv", "tb/bti_local_memory.sv", "tb/bti_dispatch_sink.sv", "tb/reset/bti_reset_network.sv", "tb/reset/bti_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=load_reset +seed=1", "+test=load_reset +seed=6", "+test=local_reset +seed=1", "+test=remote_restart +seed=1", "+test=remote_restart +seed=4", "+test=remote_stamp +seed=1", "+test=stray_after_owed +seed=1", "+test=stray_after_owed +seed=5", "+test=ring_frame +seed=1", "+test=ring_frame +seed=2", "+test=ring_frame +seed=5", "+test=snapshot +seed=1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# The ECO keeps release 1.2's routed database: ports, pins and their order,
# the outline, every start cell in its place and the clock tree stay as they
# were, and the patch only adds cells
[frozen]
start = "build/r1p2/flow/final/bti.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2.1 is a functional ECO on release 1.2's routed database: the new registers join the clock tree; the changed park registers keep their next-state logic, with the entries' pending state gated, and no start cell is removed"
except = [
  # new registers of every tracker entry, clocked from its own gate's tree
  # (owner position) or from the ungated tree (compare with the head)
  "core.tracker.entries*owner_here*",
  "core.tracker.entries*head_owned_here*",
]

# Rerouted nets stay under 5% of the block's nets: release 1.2's final DEF
# has 61,108 nets, so the bar is 3,055. The frozen check counts the new nets,
# the nets of removed cells and the start nets whose wiring changed: make
# eco-r1p2-targets counts 2,392 on this ECO, 1,570 new, none gone and 822
# start nets with other wiring.
[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
max = 3055

[[allow]]
what = "constant_output"
names = ["dispatch_data[489]", "dispatch_data[490]", "dispatch_data[491]", "dispatch_data[492]", "dispatch_data[493]", "dispatch_data[494]", "dispatch_data[495]", "dispatch_data[496]", "dispatch_data[497]", "dispatch_data[498]", "dispatch_data[499]", "dispatch_data[500]", "dispatch_data[501]", "dispatch_data[502]", "dispatch_data[503]", "dispatch_data[504]", "dispatch_data[505]", "dispatch_data[506]", "dispatch_data[507]", "dispatch_data[508]", "dispatch_data[509]", "dispatch_data[510]", "dispatch_data[511]"]
reason = "bits 511 to 489 of the dispatch word are zero by the interface specification"

[[allow]]
what = "unread_input"
names = ["lrd_resp_data[116]", "lrd_resp_data[117]", "lrd_resp_data[118]", "lrd_resp_data[119]", "lrd_resp_data[120]", "lrd_resp_data[121]", "lrd_resp_data[122]", "lrd_resp_data[123]", "lrd_resp_data[124]", "lrd_resp_data[125]", "lrd_resp_data[126]", "lrd_resp_data[127]", "presp_data[127]"]
reason = "reserved bits of the local and position responses, which the interface specification leaves unread"

[[crossing]]
scheme = "synchroniser"
from = ["config_registers.cfg_ack", "config_registers.snap_ack", "ring_station.cfg_req", "ring_station.snap_req"]
reason = "four-phase request and acknowledge of configuration writes and snapshots, each level synchronized by two stages"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset.pin_sync.stage"]
reason = "asynchronous core reset pin, synchronized in the clk domain before the reset tree"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["config_registers.ring_reset_sync.stage", "ring_reset.pin_sync.stage"]
reason = "asynchronous ring reset pin, synchronized in the ring_clk domain and, for the power-up clear of NODE, in the clk domain"

[[crossing]]
scheme = "qualified"
from = ["ring_station.cfg_data", "ring_station.cfg_select"]
reason = "held stable from the request's rise until the acknowledge is seen, and read only on the rise of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["ring_station.snap_index"]
reason = "held stable while the snapshot request is raised, and read only on the rise of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["config_registers.snap_data"]
reason = "loaded once for each request, as its acknowledge first rises, and not again after a core reset, so it is stable while the ring station samples it on the synchronized acknowledge"
