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
