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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# The ECO keeps release 1.2's routed database: ports, pins and their order,
# the outline, every start cell in its place and the clock tree stay as they
# were, and only the patch's cells are added or removed
[frozen]
start = "build/r1p2/flow/final/bti.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2.1 is a functional ECO on release 1.2's routed database: the new registers join the clock tree, and the old next-state logic of the changed park registers is removed"
except = [
  # new registers of every tracker entry, clocked from its own gate's tree
  # (owner position) or from the ungated tree (compare with the head)
  "core.tracker.entries*owner_here*",
  "core.tracker.entries*head_owned_here*",
  # cells of release 1.2 left without a load once core.park.head_ready_q and
  # core.park.member_seen_q[0] to [3] took their new next-state logic
  # (343 cells, the sweep's list of the ECO's patch step)
  "_075679_", "_075162_", "_075250_", "_075334_", "_075414_", "_075160_", "_075412_", "_075332_",
  "remap9604", "_075161_", "_075249_", "_075333_", "_075413_", "_075131_", "_075158_", "_075411_",
  "_075303_", "remap9546", "remap9603", "_075126_", "_075129_", "_075130_", "_075157_", "remap9547",
  "_075382_", "_075383_", "_075410_", "_075251_", "_075254_", "_075302_", "_075330_", "rebuffer1266",
  "_075243_", "_075242_", "remap11854", "_075246_", "_075104_", "_075107_", "_075125_", "_075128_",
  "_075138_", "_075141_", "_075156_", "rebuffer1268", "_075379_", "_075381_", "_075406_", "_075398_",
  "_075409_", "_075253_", "_075301_", "_075299_", "_075314_", "_075329_", "_075223_", "_075230_",
  "_075238_", "_075241_", "_075214_", "rebuffer1265", "_075177_", "_075245_", "_075103_", "_075105_",
  "_075106_", "_075124_", "_075127_", "_075133_", "_075134_", "_075135_", "_075136_", "_075137_",
  "_075140_", "_075148_", "_075155_", "_075359_", "_075363_", "_075378_", "_075405_", "_075390_",
  "_075397_", "_075407_", "_075408_", "_075282_", "_075300_", "_075291_", "_075298_", "_075310_",
  "_075313_", "_075321_", "_075328_", "_075221_", "_075222_", "_075220_", "_075218_", "_075219_",
  "_075225_", "_075224_", "_075229_", "_075228_", "_075227_", "_075233_", "_075232_", "_075236_",
  "_075237_", "_075235_", "_075240_", "_075175_", "_075197_", "_075213_", "_075176_", "_075102_",
  "_075081_", "_075097_", "_075085_", "_075092_", "_075115_", "_075123_", "_075132_", "_075139_",
  "_075143_", "_075144_", "_075145_", "_075146_", "_075147_", "_075150_", "_075151_", "_075152_",
  "_075153_", "_075154_", "_075341_", "_075346_", "_075350_", "_075354_", "_075358_", "_075362_",
  "_075370_", "_075377_", "_075404_", "_075399_", "_075400_", "_075403_", "_075402_", "_075384_",
  "_075388_", "_075389_", "_075387_", "_075385_", "_075396_", "_075391_", "_075392_", "_075395_",
  "_075394_", "_075360_", "_075267_", "_075261_", "_075281_", "_075277_", "_075273_", "_075283_",
  "_075284_", "_075286_", "_075285_", "_075290_", "_075289_", "_075288_", "_075292_", "_075296_",
  "_075297_", "_075293_", "_075295_", "_075305_", "_075306_", "_075307_", "_075308_", "_075309_",
  "_075312_", "_075316_", "_075317_", "_075318_", "_075319_", "_075320_", "_075323_", "_075324_",
  "_075325_", "_075326_", "_075327_", "_075216_", "_075217_", "_075226_", "_075231_", "_075096_",
  "_075101_", "_075087_", "_075234_", "_075239_", "_075168_", "_075174_", "_075196_", "_075212_",
  "_075091_", "_075114_", "_075108_", "_075113_", "_075109_", "_075112_", "_075118_", "_075121_",
  "_075116_", "_075122_", "_075120_", "_075077_", "_075100_", "_075086_", "_075142_", "_075080_",
  "_075078_", "_075095_", "_075094_", "_075084_", "_075082_", "_075083_", "_075099_", "_075098_",
  "_075149_", "_075340_", "_075361_", "_075365_", "_075366_", "_075367_", "_075368_", "_075369_",
  "_075372_", "_075373_", "_075374_", "_075375_", "_075376_", "_075355_", "_075356_", "_075357_",
  "_075343_", "_075345_", "_075352_", "_075351_", "_075353_", "_075348_", "_075349_", "_075336_",
  "_075401_", "_075117_", "_075386_", "_075347_", "_075110_", "_075335_", "_075393_", "_075344_",
  "_075262_", "_075264_", "_075266_", "_075256_", "_075258_", "_075260_", "_075278_", "_075279_",
  "_075280_", "_075275_", "_075276_", "_075268_", "_075272_", "_075287_", "_075294_", "_075304_",
  "_075252_", "_075311_", "_075274_", "_075315_", "_075269_", "_075322_", "_075170_", "_075173_",
  "_075183_", "_075187_", "_075190_", "_075194_", "_075195_", "_075204_", "_075211_", "_075111_",
  "_075089_", "_075090_", "_075119_", "_075075_", "_075076_", "_075364_", "_075371_", "_075342_",
  "_075337_", "_075339_", "_075257_", "_075259_", "_075270_", "_075271_", "_075182_", "_075199_",
  "_075200_", "_075201_", "_075202_", "_075203_", "_075206_", "_075207_", "_075208_", "_075209_",
  "_075210_", "_075088_", "_075093_", "_075338_", "_075263_", "_075265_", "_075255_", "_075171_",
  "_075191_", "_075198_", "_075185_", "_075186_", "_075166_", "_075189_", "_075188_", "_075179_",
  "_075193_", "_075192_", "_075165_", "_075167_", "_075205_", "_075163_", "_075079_", "_075164_",
  "_075180_", "_075181_", "_075184_", "_075169_", "_075172_", "_075178_", "rebuffer1263",
]

# Rerouted nets stay under 5% of the block's nets: release 1.2's final DEF
# has 60,182 nets, so the bar is 3,009. The frozen check counts new nets with
# the start nets whose wiring changed (4,717 on the first routed ECO, of
# which 2,379 are new); the ECO's own count of start nets with other wiring
# alone (make eco-r1p2-targets) was 1,998.
[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
max = 3009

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
reason = "held stable while the snapshot acknowledge is raised, and sampled only while the synchronized acknowledge is high"
