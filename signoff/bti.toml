# Vanuatu-BTI on today's kit

include = "signoff/bti.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/bti.v"
def = "build/flow/final/bti.def"
gds = "build/flow/final/bti.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Supply bumps on the M9 straps, 50 um apart on each rail and 16 um wide, fed at
# every strap of their net under the pad; written by scripts/power_sources.py from
# the final DEF
[power]
sources.VDD = [
  ["M9", 31.980, 19.000],
  ["M9", 31.980, 25.000],
  ["M9", 31.980, 31.000],
  ["M9", 26.580, 19.000],
  ["M9", 26.580, 25.000],
  ["M9", 26.580, 31.000],
  ["M9", 21.180, 19.000],
  ["M9", 21.180, 25.000],
  ["M9", 21.180, 31.000],
  ["M9", 80.580, 19.000],
  ["M9", 80.580, 25.000],
  ["M9", 80.580, 31.000],
  ["M9", 75.180, 19.000],
  ["M9", 75.180, 25.000],
  ["M9", 75.180, 31.000],
  ["M9", 69.780, 19.000],
  ["M9", 69.780, 25.000],
  ["M9", 69.780, 31.000],
  ["M9", 129.180, 19.000],
  ["M9", 129.180, 25.000],
  ["M9", 129.180, 31.000],
  ["M9", 123.780, 19.000],
  ["M9", 123.780, 25.000],
  ["M9", 123.780, 31.000],
  ["M9", 118.380, 19.000],
  ["M9", 118.380, 25.000],
  ["M9", 118.380, 31.000],
  ["M9", 177.780, 19.000],
  ["M9", 177.780, 25.000],
  ["M9", 177.780, 31.000],
  ["M9", 172.380, 19.000],
  ["M9", 172.380, 25.000],
  ["M9", 172.380, 31.000],
  ["M9", 231.780, 19.000],
  ["M9", 231.780, 25.000],
  ["M9", 231.780, 31.000],
  ["M9", 226.380, 19.000],
  ["M9", 226.380, 25.000],
  ["M9", 226.380, 31.000],
  ["M9", 220.980, 19.000],
  ["M9", 220.980, 25.000],
  ["M9", 220.980, 31.000],
  ["M9", 31.980, 69.000],
  ["M9", 31.980, 75.000],
  ["M9", 31.980, 81.000],
  ["M9", 26.580, 69.000],
  ["M9", 26.580, 75.000],
  ["M9", 26.580, 81.000],
  ["M9", 21.180, 69.000],
  ["M9", 21.180, 75.000],
  ["M9", 21.180, 81.000],
  ["M9", 80.580, 69.000],
  ["M9", 80.580, 75.000],
  ["M9", 80.580, 81.000],
  ["M9", 75.180, 69.000],
  ["M9", 75.180, 75.000],
  ["M9", 75.180, 81.000],
  ["M9", 69.780, 69.000],
  ["M9", 69.780, 75.000],
  ["M9", 69.780, 81.000],
  ["M9", 129.180, 69.000],
  ["M9", 129.180, 75.000],
  ["M9", 129.180, 81.000],
  ["M9", 123.780, 69.000],
  ["M9", 123.780, 75.000],
  ["M9", 123.780, 81.000],
  ["M9", 118.380, 69.000],
  ["M9", 118.380, 75.000],
  ["M9", 118.380, 81.000],
  ["M9", 177.780, 69.000],
  ["M9", 177.780, 75.000],
  ["M9", 177.780, 81.000],
  ["M9", 172.380, 69.000],
  ["M9", 172.380, 75.000],
  ["M9", 172.380, 81.000],
  ["M9", 231.780, 69.000],
  ["M9", 231.780, 75.000],
  ["M9", 231.780, 81.000],
  ["M9", 226.380, 69.000],
  ["M9", 226.380, 75.000],
  ["M9", 226.380, 81.000],
  ["M9", 220.980, 69.000],
  ["M9", 220.980, 75.000],
  ["M9", 220.980, 81.000],
]
sources.VSS = [
  ["M9", 56.280, 44.000],
  ["M9", 56.280, 50.000],
  ["M9", 56.280, 56.000],
  ["M9", 50.880, 44.000],
  ["M9", 50.880, 50.000],
  ["M9", 50.880, 56.000],
  ["M9", 45.480, 44.000],
  ["M9", 45.480, 50.000],
  ["M9", 45.480, 56.000],
  ["M9", 104.880, 44.000],
  ["M9", 104.880, 50.000],
  ["M9", 104.880, 56.000],
  ["M9", 99.480, 44.000],
  ["M9", 99.480, 50.000],
  ["M9", 99.480, 56.000],
  ["M9", 94.080, 44.000],
  ["M9", 94.080, 50.000],
  ["M9", 94.080, 56.000],
  ["M9", 153.480, 44.000],
  ["M9", 153.480, 50.000],
  ["M9", 153.480, 56.000],
  ["M9", 148.080, 44.000],
  ["M9", 148.080, 50.000],
  ["M9", 148.080, 56.000],
  ["M9", 142.680, 44.000],
  ["M9", 142.680, 50.000],
  ["M9", 142.680, 56.000],
  ["M9", 207.480, 44.000],
  ["M9", 207.480, 50.000],
  ["M9", 207.480, 56.000],
  ["M9", 202.080, 44.000],
  ["M9", 202.080, 50.000],
  ["M9", 202.080, 56.000],
  ["M9", 196.680, 44.000],
  ["M9", 196.680, 50.000],
  ["M9", 196.680, 56.000],
  ["M9", 56.280, 94.000],
  ["M9", 56.280, 100.000],
  ["M9", 56.280, 106.000],
  ["M9", 50.880, 94.000],
  ["M9", 50.880, 100.000],
  ["M9", 50.880, 106.000],
  ["M9", 45.480, 94.000],
  ["M9", 45.480, 100.000],
  ["M9", 45.480, 106.000],
  ["M9", 104.880, 94.000],
  ["M9", 104.880, 100.000],
  ["M9", 104.880, 106.000],
  ["M9", 99.480, 94.000],
  ["M9", 99.480, 100.000],
  ["M9", 99.480, 106.000],
  ["M9", 94.080, 94.000],
  ["M9", 94.080, 100.000],
  ["M9", 94.080, 106.000],
  ["M9", 153.480, 94.000],
  ["M9", 153.480, 100.000],
  ["M9", 153.480, 106.000],
  ["M9", 148.080, 94.000],
  ["M9", 148.080, 100.000],
  ["M9", 148.080, 106.000],
  ["M9", 142.680, 94.000],
  ["M9", 142.680, 100.000],
  ["M9", 142.680, 106.000],
  ["M9", 207.480, 94.000],
  ["M9", 207.480, 100.000],
  ["M9", 207.480, 106.000],
  ["M9", 202.080, 94.000],
  ["M9", 202.080, 100.000],
  ["M9", 202.080, 106.000],
  ["M9", 196.680, 94.000],
  ["M9", 196.680, 100.000],
  ["M9", 196.680, 106.000],
]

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
