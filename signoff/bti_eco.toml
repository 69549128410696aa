# Vanuatu-BTI after the kit update, by ECO on the frozen block

include = ["signoff/bti_eco.limits.toml", "signoff/bti_eco_power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/bti.v"
def = "build/eco/final/bti_eco.def"
gds = "build/eco/final/bti_eco.gds"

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
sdc = ["constraints/bti_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bti_shift.sdc"]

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


# The ECO starts from the frozen block's routed DEF. Ports, pin shapes and
# order, outline and the clock tree stay as they were. Placement, logic and
# netlist are left out: the swapped cells move and change master, and the
# three-input AOI and OAI cells become two-pair cells, which no size change
# covers; the equivalence check proves the function instead.
[frozen]
start = "build/flow/final/bti.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the kit update is taken as an ECO on the frozen layout"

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
