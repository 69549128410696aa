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

# Supply bumps on the M9 straps: an array of 25 um pitch centred on the die, VDD
# and VSS alternating like a chessboard (each rail every 50 um along rows and
# columns), pads 16 um wide, fed at every strap of their net under the pad;
# written by scripts/power_sources.py from the final DEF
[power]
sources.VDD = [
  ["M9", 15.420, 4.750],
  ["M9", 15.420, 10.750],
  ["M9", 15.420, 16.750],
  ["M9", 12.420, 4.750],
  ["M9", 12.420, 10.750],
  ["M9", 12.420, 16.750],
  ["M9", 9.420, 4.750],
  ["M9", 9.420, 10.750],
  ["M9", 9.420, 16.750],
  ["M9", 6.420, 4.750],
  ["M9", 6.420, 10.750],
  ["M9", 6.420, 16.750],
  ["M9", 3.420, 4.750],
  ["M9", 3.420, 10.750],
  ["M9", 3.420, 16.750],
  ["M9", 66.420, 4.750],
  ["M9", 66.420, 10.750],
  ["M9", 66.420, 16.750],
  ["M9", 63.420, 4.750],
  ["M9", 63.420, 10.750],
  ["M9", 63.420, 16.750],
  ["M9", 60.420, 4.750],
  ["M9", 60.420, 10.750],
  ["M9", 60.420, 16.750],
  ["M9", 57.420, 4.750],
  ["M9", 57.420, 10.750],
  ["M9", 57.420, 16.750],
  ["M9", 54.420, 4.750],
  ["M9", 54.420, 10.750],
  ["M9", 54.420, 16.750],
  ["M9", 51.420, 4.750],
  ["M9", 51.420, 10.750],
  ["M9", 51.420, 16.750],
  ["M9", 114.420, 4.750],
  ["M9", 114.420, 10.750],
  ["M9", 114.420, 16.750],
  ["M9", 111.420, 4.750],
  ["M9", 111.420, 10.750],
  ["M9", 111.420, 16.750],
  ["M9", 108.420, 4.750],
  ["M9", 108.420, 10.750],
  ["M9", 108.420, 16.750],
  ["M9", 105.420, 4.750],
  ["M9", 105.420, 10.750],
  ["M9", 105.420, 16.750],
  ["M9", 102.420, 4.750],
  ["M9", 102.420, 10.750],
  ["M9", 102.420, 16.750],
  ["M9", 165.420, 4.750],
  ["M9", 165.420, 10.750],
  ["M9", 165.420, 16.750],
  ["M9", 162.420, 4.750],
  ["M9", 162.420, 10.750],
  ["M9", 162.420, 16.750],
  ["M9", 159.420, 4.750],
  ["M9", 159.420, 10.750],
  ["M9", 159.420, 16.750],
  ["M9", 156.420, 4.750],
  ["M9", 156.420, 10.750],
  ["M9", 156.420, 16.750],
  ["M9", 153.420, 4.750],
  ["M9", 153.420, 10.750],
  ["M9", 153.420, 16.750],
  ["M9", 216.420, 4.750],
  ["M9", 216.420, 10.750],
  ["M9", 216.420, 16.750],
  ["M9", 213.420, 4.750],
  ["M9", 213.420, 10.750],
  ["M9", 213.420, 16.750],
  ["M9", 210.420, 4.750],
  ["M9", 210.420, 10.750],
  ["M9", 210.420, 16.750],
  ["M9", 207.420, 4.750],
  ["M9", 207.420, 10.750],
  ["M9", 207.420, 16.750],
  ["M9", 204.420, 4.750],
  ["M9", 204.420, 10.750],
  ["M9", 204.420, 16.750],
  ["M9", 201.420, 4.750],
  ["M9", 201.420, 10.750],
  ["M9", 201.420, 16.750],
  ["M9", 39.420, 29.750],
  ["M9", 39.420, 35.750],
  ["M9", 39.420, 41.750],
  ["M9", 36.420, 29.750],
  ["M9", 36.420, 35.750],
  ["M9", 36.420, 41.750],
  ["M9", 33.420, 29.750],
  ["M9", 33.420, 35.750],
  ["M9", 33.420, 41.750],
  ["M9", 30.420, 29.750],
  ["M9", 30.420, 35.750],
  ["M9", 30.420, 41.750],
  ["M9", 27.420, 29.750],
  ["M9", 27.420, 35.750],
  ["M9", 27.420, 41.750],
  ["M9", 90.420, 29.750],
  ["M9", 90.420, 35.750],
  ["M9", 90.420, 41.750],
  ["M9", 87.420, 29.750],
  ["M9", 87.420, 35.750],
  ["M9", 87.420, 41.750],
  ["M9", 84.420, 29.750],
  ["M9", 84.420, 35.750],
  ["M9", 84.420, 41.750],
  ["M9", 81.420, 29.750],
  ["M9", 81.420, 35.750],
  ["M9", 81.420, 41.750],
  ["M9", 78.420, 29.750],
  ["M9", 78.420, 35.750],
  ["M9", 78.420, 41.750],
  ["M9", 141.420, 29.750],
  ["M9", 141.420, 35.750],
  ["M9", 141.420, 41.750],
  ["M9", 138.420, 29.750],
  ["M9", 138.420, 35.750],
  ["M9", 138.420, 41.750],
  ["M9", 135.420, 29.750],
  ["M9", 135.420, 35.750],
  ["M9", 135.420, 41.750],
  ["M9", 132.420, 29.750],
  ["M9", 132.420, 35.750],
  ["M9", 132.420, 41.750],
  ["M9", 129.420, 29.750],
  ["M9", 129.420, 35.750],
  ["M9", 129.420, 41.750],
  ["M9", 126.420, 29.750],
  ["M9", 126.420, 35.750],
  ["M9", 126.420, 41.750],
  ["M9", 189.420, 29.750],
  ["M9", 189.420, 35.750],
  ["M9", 189.420, 41.750],
  ["M9", 186.420, 29.750],
  ["M9", 186.420, 35.750],
  ["M9", 186.420, 41.750],
  ["M9", 183.420, 29.750],
  ["M9", 183.420, 35.750],
  ["M9", 183.420, 41.750],
  ["M9", 180.420, 29.750],
  ["M9", 180.420, 35.750],
  ["M9", 180.420, 41.750],
  ["M9", 177.420, 29.750],
  ["M9", 177.420, 35.750],
  ["M9", 177.420, 41.750],
  ["M9", 240.420, 29.750],
  ["M9", 240.420, 35.750],
  ["M9", 240.420, 41.750],
  ["M9", 237.420, 29.750],
  ["M9", 237.420, 35.750],
  ["M9", 237.420, 41.750],
  ["M9", 234.420, 29.750],
  ["M9", 234.420, 35.750],
  ["M9", 234.420, 41.750],
  ["M9", 231.420, 29.750],
  ["M9", 231.420, 35.750],
  ["M9", 231.420, 41.750],
  ["M9", 228.420, 29.750],
  ["M9", 228.420, 35.750],
  ["M9", 228.420, 41.750],
  ["M9", 15.420, 54.750],
  ["M9", 15.420, 60.750],
  ["M9", 15.420, 66.750],
  ["M9", 12.420, 54.750],
  ["M9", 12.420, 60.750],
  ["M9", 12.420, 66.750],
  ["M9", 9.420, 54.750],
  ["M9", 9.420, 60.750],
  ["M9", 9.420, 66.750],
  ["M9", 6.420, 54.750],
  ["M9", 6.420, 60.750],
  ["M9", 6.420, 66.750],
  ["M9", 3.420, 54.750],
  ["M9", 3.420, 60.750],
  ["M9", 3.420, 66.750],
  ["M9", 66.420, 54.750],
  ["M9", 66.420, 60.750],
  ["M9", 66.420, 66.750],
  ["M9", 63.420, 54.750],
  ["M9", 63.420, 60.750],
  ["M9", 63.420, 66.750],
  ["M9", 60.420, 54.750],
  ["M9", 60.420, 60.750],
  ["M9", 60.420, 66.750],
  ["M9", 57.420, 54.750],
  ["M9", 57.420, 60.750],
  ["M9", 57.420, 66.750],
  ["M9", 54.420, 54.750],
  ["M9", 54.420, 60.750],
  ["M9", 54.420, 66.750],
  ["M9", 51.420, 54.750],
  ["M9", 51.420, 60.750],
  ["M9", 51.420, 66.750],
  ["M9", 114.420, 54.750],
  ["M9", 114.420, 60.750],
  ["M9", 114.420, 66.750],
  ["M9", 111.420, 54.750],
  ["M9", 111.420, 60.750],
  ["M9", 111.420, 66.750],
  ["M9", 108.420, 54.750],
  ["M9", 108.420, 60.750],
  ["M9", 108.420, 66.750],
  ["M9", 105.420, 54.750],
  ["M9", 105.420, 60.750],
  ["M9", 105.420, 66.750],
  ["M9", 102.420, 54.750],
  ["M9", 102.420, 60.750],
  ["M9", 102.420, 66.750],
  ["M9", 165.420, 54.750],
  ["M9", 165.420, 60.750],
  ["M9", 165.420, 66.750],
  ["M9", 162.420, 54.750],
  ["M9", 162.420, 60.750],
  ["M9", 162.420, 66.750],
  ["M9", 159.420, 54.750],
  ["M9", 159.420, 60.750],
  ["M9", 159.420, 66.750],
  ["M9", 156.420, 54.750],
  ["M9", 156.420, 60.750],
  ["M9", 156.420, 66.750],
  ["M9", 153.420, 54.750],
  ["M9", 153.420, 60.750],
  ["M9", 153.420, 66.750],
  ["M9", 216.420, 54.750],
  ["M9", 216.420, 60.750],
  ["M9", 216.420, 66.750],
  ["M9", 213.420, 54.750],
  ["M9", 213.420, 60.750],
  ["M9", 213.420, 66.750],
  ["M9", 210.420, 54.750],
  ["M9", 210.420, 60.750],
  ["M9", 210.420, 66.750],
  ["M9", 207.420, 54.750],
  ["M9", 207.420, 60.750],
  ["M9", 207.420, 66.750],
  ["M9", 204.420, 54.750],
  ["M9", 204.420, 60.750],
  ["M9", 204.420, 66.750],
  ["M9", 201.420, 54.750],
  ["M9", 201.420, 60.750],
  ["M9", 201.420, 66.750],
  ["M9", 39.420, 79.750],
  ["M9", 39.420, 85.750],
  ["M9", 39.420, 91.750],
  ["M9", 36.420, 79.750],
  ["M9", 36.420, 85.750],
  ["M9", 36.420, 91.750],
  ["M9", 33.420, 79.750],
  ["M9", 33.420, 85.750],
  ["M9", 33.420, 91.750],
  ["M9", 30.420, 79.750],
  ["M9", 30.420, 85.750],
  ["M9", 30.420, 91.750],
  ["M9", 27.420, 79.750],
  ["M9", 27.420, 85.750],
  ["M9", 27.420, 91.750],
  ["M9", 90.420, 79.750],
  ["M9", 90.420, 85.750],
  ["M9", 90.420, 91.750],
  ["M9", 87.420, 79.750],
  ["M9", 87.420, 85.750],
  ["M9", 87.420, 91.750],
  ["M9", 84.420, 79.750],
  ["M9", 84.420, 85.750],
  ["M9", 84.420, 91.750],
  ["M9", 81.420, 79.750],
  ["M9", 81.420, 85.750],
  ["M9", 81.420, 91.750],
  ["M9", 78.420, 79.750],
  ["M9", 78.420, 85.750],
  ["M9", 78.420, 91.750],
  ["M9", 141.420, 79.750],
  ["M9", 141.420, 85.750],
  ["M9", 141.420, 91.750],
  ["M9", 138.420, 79.750],
  ["M9", 138.420, 85.750],
  ["M9", 138.420, 91.750],
  ["M9", 135.420, 79.750],
  ["M9", 135.420, 85.750],
  ["M9", 135.420, 91.750],
  ["M9", 132.420, 79.750],
  ["M9", 132.420, 85.750],
  ["M9", 132.420, 91.750],
  ["M9", 129.420, 79.750],
  ["M9", 129.420, 85.750],
  ["M9", 129.420, 91.750],
  ["M9", 126.420, 79.750],
  ["M9", 126.420, 85.750],
  ["M9", 126.420, 91.750],
  ["M9", 189.420, 79.750],
  ["M9", 189.420, 85.750],
  ["M9", 189.420, 91.750],
  ["M9", 186.420, 79.750],
  ["M9", 186.420, 85.750],
  ["M9", 186.420, 91.750],
  ["M9", 183.420, 79.750],
  ["M9", 183.420, 85.750],
  ["M9", 183.420, 91.750],
  ["M9", 180.420, 79.750],
  ["M9", 180.420, 85.750],
  ["M9", 180.420, 91.750],
  ["M9", 177.420, 79.750],
  ["M9", 177.420, 85.750],
  ["M9", 177.420, 91.750],
  ["M9", 240.420, 79.750],
  ["M9", 240.420, 85.750],
  ["M9", 240.420, 91.750],
  ["M9", 237.420, 79.750],
  ["M9", 237.420, 85.750],
  ["M9", 237.420, 91.750],
  ["M9", 234.420, 79.750],
  ["M9", 234.420, 85.750],
  ["M9", 234.420, 91.750],
  ["M9", 231.420, 79.750],
  ["M9", 231.420, 85.750],
  ["M9", 231.420, 91.750],
  ["M9", 228.420, 79.750],
  ["M9", 228.420, 85.750],
  ["M9", 228.420, 91.750],
  ["M9", 15.420, 104.750],
  ["M9", 15.420, 110.750],
  ["M9", 15.420, 116.750],
  ["M9", 12.420, 104.750],
  ["M9", 12.420, 110.750],
  ["M9", 12.420, 116.750],
  ["M9", 9.420, 104.750],
  ["M9", 9.420, 110.750],
  ["M9", 9.420, 116.750],
  ["M9", 6.420, 104.750],
  ["M9", 6.420, 110.750],
  ["M9", 6.420, 116.750],
  ["M9", 3.420, 104.750],
  ["M9", 3.420, 110.750],
  ["M9", 3.420, 116.750],
  ["M9", 66.420, 104.750],
  ["M9", 66.420, 110.750],
  ["M9", 66.420, 116.750],
  ["M9", 63.420, 104.750],
  ["M9", 63.420, 110.750],
  ["M9", 63.420, 116.750],
  ["M9", 60.420, 104.750],
  ["M9", 60.420, 110.750],
  ["M9", 60.420, 116.750],
  ["M9", 57.420, 104.750],
  ["M9", 57.420, 110.750],
  ["M9", 57.420, 116.750],
  ["M9", 54.420, 104.750],
  ["M9", 54.420, 110.750],
  ["M9", 54.420, 116.750],
  ["M9", 51.420, 104.750],
  ["M9", 51.420, 110.750],
  ["M9", 51.420, 116.750],
  ["M9", 114.420, 104.750],
  ["M9", 114.420, 110.750],
  ["M9", 114.420, 116.750],
  ["M9", 111.420, 104.750],
  ["M9", 111.420, 110.750],
  ["M9", 111.420, 116.750],
  ["M9", 108.420, 104.750],
  ["M9", 108.420, 110.750],
  ["M9", 108.420, 116.750],
  ["M9", 105.420, 104.750],
  ["M9", 105.420, 110.750],
  ["M9", 105.420, 116.750],
  ["M9", 102.420, 104.750],
  ["M9", 102.420, 110.750],
  ["M9", 102.420, 116.750],
  ["M9", 165.420, 104.750],
  ["M9", 165.420, 110.750],
  ["M9", 165.420, 116.750],
  ["M9", 162.420, 104.750],
  ["M9", 162.420, 110.750],
  ["M9", 162.420, 116.750],
  ["M9", 159.420, 104.750],
  ["M9", 159.420, 110.750],
  ["M9", 159.420, 116.750],
  ["M9", 156.420, 104.750],
  ["M9", 156.420, 110.750],
  ["M9", 156.420, 116.750],
  ["M9", 153.420, 104.750],
  ["M9", 153.420, 110.750],
  ["M9", 153.420, 116.750],
  ["M9", 216.420, 104.750],
  ["M9", 216.420, 110.750],
  ["M9", 216.420, 116.750],
  ["M9", 213.420, 104.750],
  ["M9", 213.420, 110.750],
  ["M9", 213.420, 116.750],
  ["M9", 210.420, 104.750],
  ["M9", 210.420, 110.750],
  ["M9", 210.420, 116.750],
  ["M9", 207.420, 104.750],
  ["M9", 207.420, 110.750],
  ["M9", 207.420, 116.750],
  ["M9", 204.420, 104.750],
  ["M9", 204.420, 110.750],
  ["M9", 204.420, 116.750],
  ["M9", 201.420, 104.750],
  ["M9", 201.420, 110.750],
  ["M9", 201.420, 116.750],
]
sources.VSS = [
  ["M9", 40.920, 4.750],
  ["M9", 40.920, 10.750],
  ["M9", 40.920, 16.750],
  ["M9", 37.920, 4.750],
  ["M9", 37.920, 10.750],
  ["M9", 37.920, 16.750],
  ["M9", 34.920, 4.750],
  ["M9", 34.920, 10.750],
  ["M9", 34.920, 16.750],
  ["M9", 31.920, 4.750],
  ["M9", 31.920, 10.750],
  ["M9", 31.920, 16.750],
  ["M9", 28.920, 4.750],
  ["M9", 28.920, 10.750],
  ["M9", 28.920, 16.750],
  ["M9", 91.920, 4.750],
  ["M9", 91.920, 10.750],
  ["M9", 91.920, 16.750],
  ["M9", 88.920, 4.750],
  ["M9", 88.920, 10.750],
  ["M9", 88.920, 16.750],
  ["M9", 85.920, 4.750],
  ["M9", 85.920, 10.750],
  ["M9", 85.920, 16.750],
  ["M9", 82.920, 4.750],
  ["M9", 82.920, 10.750],
  ["M9", 82.920, 16.750],
  ["M9", 79.920, 4.750],
  ["M9", 79.920, 10.750],
  ["M9", 79.920, 16.750],
  ["M9", 76.920, 4.750],
  ["M9", 76.920, 10.750],
  ["M9", 76.920, 16.750],
  ["M9", 139.920, 4.750],
  ["M9", 139.920, 10.750],
  ["M9", 139.920, 16.750],
  ["M9", 136.920, 4.750],
  ["M9", 136.920, 10.750],
  ["M9", 136.920, 16.750],
  ["M9", 133.920, 4.750],
  ["M9", 133.920, 10.750],
  ["M9", 133.920, 16.750],
  ["M9", 130.920, 4.750],
  ["M9", 130.920, 10.750],
  ["M9", 130.920, 16.750],
  ["M9", 127.920, 4.750],
  ["M9", 127.920, 10.750],
  ["M9", 127.920, 16.750],
  ["M9", 190.920, 4.750],
  ["M9", 190.920, 10.750],
  ["M9", 190.920, 16.750],
  ["M9", 187.920, 4.750],
  ["M9", 187.920, 10.750],
  ["M9", 187.920, 16.750],
  ["M9", 184.920, 4.750],
  ["M9", 184.920, 10.750],
  ["M9", 184.920, 16.750],
  ["M9", 181.920, 4.750],
  ["M9", 181.920, 10.750],
  ["M9", 181.920, 16.750],
  ["M9", 178.920, 4.750],
  ["M9", 178.920, 10.750],
  ["M9", 178.920, 16.750],
  ["M9", 241.920, 4.750],
  ["M9", 241.920, 10.750],
  ["M9", 241.920, 16.750],
  ["M9", 238.920, 4.750],
  ["M9", 238.920, 10.750],
  ["M9", 238.920, 16.750],
  ["M9", 235.920, 4.750],
  ["M9", 235.920, 10.750],
  ["M9", 235.920, 16.750],
  ["M9", 232.920, 4.750],
  ["M9", 232.920, 10.750],
  ["M9", 232.920, 16.750],
  ["M9", 229.920, 4.750],
  ["M9", 229.920, 10.750],
  ["M9", 229.920, 16.750],
  ["M9", 226.920, 4.750],
  ["M9", 226.920, 10.750],
  ["M9", 226.920, 16.750],
  ["M9", 16.920, 29.750],
  ["M9", 16.920, 35.750],
  ["M9", 16.920, 41.750],
  ["M9", 13.920, 29.750],
  ["M9", 13.920, 35.750],
  ["M9", 13.920, 41.750],
  ["M9", 10.920, 29.750],
  ["M9", 10.920, 35.750],
  ["M9", 10.920, 41.750],
  ["M9", 7.920, 29.750],
  ["M9", 7.920, 35.750],
  ["M9", 7.920, 41.750],
  ["M9", 4.920, 29.750],
  ["M9", 4.920, 35.750],
  ["M9", 4.920, 41.750],
  ["M9", 1.920, 29.750],
  ["M9", 1.920, 35.750],
  ["M9", 1.920, 41.750],
  ["M9", 64.920, 29.750],
  ["M9", 64.920, 35.750],
  ["M9", 64.920, 41.750],
  ["M9", 61.920, 29.750],
  ["M9", 61.920, 35.750],
  ["M9", 61.920, 41.750],
  ["M9", 58.920, 29.750],
  ["M9", 58.920, 35.750],
  ["M9", 58.920, 41.750],
  ["M9", 55.920, 29.750],
  ["M9", 55.920, 35.750],
  ["M9", 55.920, 41.750],
  ["M9", 52.920, 29.750],
  ["M9", 52.920, 35.750],
  ["M9", 52.920, 41.750],
  ["M9", 115.920, 29.750],
  ["M9", 115.920, 35.750],
  ["M9", 115.920, 41.750],
  ["M9", 112.920, 29.750],
  ["M9", 112.920, 35.750],
  ["M9", 112.920, 41.750],
  ["M9", 109.920, 29.750],
  ["M9", 109.920, 35.750],
  ["M9", 109.920, 41.750],
  ["M9", 106.920, 29.750],
  ["M9", 106.920, 35.750],
  ["M9", 106.920, 41.750],
  ["M9", 103.920, 29.750],
  ["M9", 103.920, 35.750],
  ["M9", 103.920, 41.750],
  ["M9", 166.920, 29.750],
  ["M9", 166.920, 35.750],
  ["M9", 166.920, 41.750],
  ["M9", 163.920, 29.750],
  ["M9", 163.920, 35.750],
  ["M9", 163.920, 41.750],
  ["M9", 160.920, 29.750],
  ["M9", 160.920, 35.750],
  ["M9", 160.920, 41.750],
  ["M9", 157.920, 29.750],
  ["M9", 157.920, 35.750],
  ["M9", 157.920, 41.750],
  ["M9", 154.920, 29.750],
  ["M9", 154.920, 35.750],
  ["M9", 154.920, 41.750],
  ["M9", 151.920, 29.750],
  ["M9", 151.920, 35.750],
  ["M9", 151.920, 41.750],
  ["M9", 214.920, 29.750],
  ["M9", 214.920, 35.750],
  ["M9", 214.920, 41.750],
  ["M9", 211.920, 29.750],
  ["M9", 211.920, 35.750],
  ["M9", 211.920, 41.750],
  ["M9", 208.920, 29.750],
  ["M9", 208.920, 35.750],
  ["M9", 208.920, 41.750],
  ["M9", 205.920, 29.750],
  ["M9", 205.920, 35.750],
  ["M9", 205.920, 41.750],
  ["M9", 202.920, 29.750],
  ["M9", 202.920, 35.750],
  ["M9", 202.920, 41.750],
  ["M9", 40.920, 54.750],
  ["M9", 40.920, 60.750],
  ["M9", 40.920, 66.750],
  ["M9", 37.920, 54.750],
  ["M9", 37.920, 60.750],
  ["M9", 37.920, 66.750],
  ["M9", 34.920, 54.750],
  ["M9", 34.920, 60.750],
  ["M9", 34.920, 66.750],
  ["M9", 31.920, 54.750],
  ["M9", 31.920, 60.750],
  ["M9", 31.920, 66.750],
  ["M9", 28.920, 54.750],
  ["M9", 28.920, 60.750],
  ["M9", 28.920, 66.750],
  ["M9", 91.920, 54.750],
  ["M9", 91.920, 60.750],
  ["M9", 91.920, 66.750],
  ["M9", 88.920, 54.750],
  ["M9", 88.920, 60.750],
  ["M9", 88.920, 66.750],
  ["M9", 85.920, 54.750],
  ["M9", 85.920, 60.750],
  ["M9", 85.920, 66.750],
  ["M9", 82.920, 54.750],
  ["M9", 82.920, 60.750],
  ["M9", 82.920, 66.750],
  ["M9", 79.920, 54.750],
  ["M9", 79.920, 60.750],
  ["M9", 79.920, 66.750],
  ["M9", 76.920, 54.750],
  ["M9", 76.920, 60.750],
  ["M9", 76.920, 66.750],
  ["M9", 139.920, 54.750],
  ["M9", 139.920, 60.750],
  ["M9", 139.920, 66.750],
  ["M9", 136.920, 54.750],
  ["M9", 136.920, 60.750],
  ["M9", 136.920, 66.750],
  ["M9", 133.920, 54.750],
  ["M9", 133.920, 60.750],
  ["M9", 133.920, 66.750],
  ["M9", 130.920, 54.750],
  ["M9", 130.920, 60.750],
  ["M9", 130.920, 66.750],
  ["M9", 127.920, 54.750],
  ["M9", 127.920, 60.750],
  ["M9", 127.920, 66.750],
  ["M9", 190.920, 54.750],
  ["M9", 190.920, 60.750],
  ["M9", 190.920, 66.750],
  ["M9", 187.920, 54.750],
  ["M9", 187.920, 60.750],
  ["M9", 187.920, 66.750],
  ["M9", 184.920, 54.750],
  ["M9", 184.920, 60.750],
  ["M9", 184.920, 66.750],
  ["M9", 181.920, 54.750],
  ["M9", 181.920, 60.750],
  ["M9", 181.920, 66.750],
  ["M9", 178.920, 54.750],
  ["M9", 178.920, 60.750],
  ["M9", 178.920, 66.750],
  ["M9", 241.920, 54.750],
  ["M9", 241.920, 60.750],
  ["M9", 241.920, 66.750],
  ["M9", 238.920, 54.750],
  ["M9", 238.920, 60.750],
  ["M9", 238.920, 66.750],
  ["M9", 235.920, 54.750],
  ["M9", 235.920, 60.750],
  ["M9", 235.920, 66.750],
  ["M9", 232.920, 54.750],
  ["M9", 232.920, 60.750],
  ["M9", 232.920, 66.750],
  ["M9", 229.920, 54.750],
  ["M9", 229.920, 60.750],
  ["M9", 229.920, 66.750],
  ["M9", 226.920, 54.750],
  ["M9", 226.920, 60.750],
  ["M9", 226.920, 66.750],
  ["M9", 16.920, 79.750],
  ["M9", 16.920, 85.750],
  ["M9", 16.920, 91.750],
  ["M9", 13.920, 79.750],
  ["M9", 13.920, 85.750],
  ["M9", 13.920, 91.750],
  ["M9", 10.920, 79.750],
  ["M9", 10.920, 85.750],
  ["M9", 10.920, 91.750],
  ["M9", 7.920, 79.750],
  ["M9", 7.920, 85.750],
  ["M9", 7.920, 91.750],
  ["M9", 4.920, 79.750],
  ["M9", 4.920, 85.750],
  ["M9", 4.920, 91.750],
  ["M9", 1.920, 79.750],
  ["M9", 1.920, 85.750],
  ["M9", 1.920, 91.750],
  ["M9", 64.920, 79.750],
  ["M9", 64.920, 85.750],
  ["M9", 64.920, 91.750],
  ["M9", 61.920, 79.750],
  ["M9", 61.920, 85.750],
  ["M9", 61.920, 91.750],
  ["M9", 58.920, 79.750],
  ["M9", 58.920, 85.750],
  ["M9", 58.920, 91.750],
  ["M9", 55.920, 79.750],
  ["M9", 55.920, 85.750],
  ["M9", 55.920, 91.750],
  ["M9", 52.920, 79.750],
  ["M9", 52.920, 85.750],
  ["M9", 52.920, 91.750],
  ["M9", 115.920, 79.750],
  ["M9", 115.920, 85.750],
  ["M9", 115.920, 91.750],
  ["M9", 112.920, 79.750],
  ["M9", 112.920, 85.750],
  ["M9", 112.920, 91.750],
  ["M9", 109.920, 79.750],
  ["M9", 109.920, 85.750],
  ["M9", 109.920, 91.750],
  ["M9", 106.920, 79.750],
  ["M9", 106.920, 85.750],
  ["M9", 106.920, 91.750],
  ["M9", 103.920, 79.750],
  ["M9", 103.920, 85.750],
  ["M9", 103.920, 91.750],
  ["M9", 166.920, 79.750],
  ["M9", 166.920, 85.750],
  ["M9", 166.920, 91.750],
  ["M9", 163.920, 79.750],
  ["M9", 163.920, 85.750],
  ["M9", 163.920, 91.750],
  ["M9", 160.920, 79.750],
  ["M9", 160.920, 85.750],
  ["M9", 160.920, 91.750],
  ["M9", 157.920, 79.750],
  ["M9", 157.920, 85.750],
  ["M9", 157.920, 91.750],
  ["M9", 154.920, 79.750],
  ["M9", 154.920, 85.750],
  ["M9", 154.920, 91.750],
  ["M9", 151.920, 79.750],
  ["M9", 151.920, 85.750],
  ["M9", 151.920, 91.750],
  ["M9", 214.920, 79.750],
  ["M9", 214.920, 85.750],
  ["M9", 214.920, 91.750],
  ["M9", 211.920, 79.750],
  ["M9", 211.920, 85.750],
  ["M9", 211.920, 91.750],
  ["M9", 208.920, 79.750],
  ["M9", 208.920, 85.750],
  ["M9", 208.920, 91.750],
  ["M9", 205.920, 79.750],
  ["M9", 205.920, 85.750],
  ["M9", 205.920, 91.750],
  ["M9", 202.920, 79.750],
  ["M9", 202.920, 85.750],
  ["M9", 202.920, 91.750],
  ["M9", 40.920, 104.750],
  ["M9", 40.920, 110.750],
  ["M9", 40.920, 116.750],
  ["M9", 37.920, 104.750],
  ["M9", 37.920, 110.750],
  ["M9", 37.920, 116.750],
  ["M9", 34.920, 104.750],
  ["M9", 34.920, 110.750],
  ["M9", 34.920, 116.750],
  ["M9", 31.920, 104.750],
  ["M9", 31.920, 110.750],
  ["M9", 31.920, 116.750],
  ["M9", 28.920, 104.750],
  ["M9", 28.920, 110.750],
  ["M9", 28.920, 116.750],
  ["M9", 91.920, 104.750],
  ["M9", 91.920, 110.750],
  ["M9", 91.920, 116.750],
  ["M9", 88.920, 104.750],
  ["M9", 88.920, 110.750],
  ["M9", 88.920, 116.750],
  ["M9", 85.920, 104.750],
  ["M9", 85.920, 110.750],
  ["M9", 85.920, 116.750],
  ["M9", 82.920, 104.750],
  ["M9", 82.920, 110.750],
  ["M9", 82.920, 116.750],
  ["M9", 79.920, 104.750],
  ["M9", 79.920, 110.750],
  ["M9", 79.920, 116.750],
  ["M9", 76.920, 104.750],
  ["M9", 76.920, 110.750],
  ["M9", 76.920, 116.750],
  ["M9", 139.920, 104.750],
  ["M9", 139.920, 110.750],
  ["M9", 139.920, 116.750],
  ["M9", 136.920, 104.750],
  ["M9", 136.920, 110.750],
  ["M9", 136.920, 116.750],
  ["M9", 133.920, 104.750],
  ["M9", 133.920, 110.750],
  ["M9", 133.920, 116.750],
  ["M9", 130.920, 104.750],
  ["M9", 130.920, 110.750],
  ["M9", 130.920, 116.750],
  ["M9", 127.920, 104.750],
  ["M9", 127.920, 110.750],
  ["M9", 127.920, 116.750],
  ["M9", 190.920, 104.750],
  ["M9", 190.920, 110.750],
  ["M9", 190.920, 116.750],
  ["M9", 187.920, 104.750],
  ["M9", 187.920, 110.750],
  ["M9", 187.920, 116.750],
  ["M9", 184.920, 104.750],
  ["M9", 184.920, 110.750],
  ["M9", 184.920, 116.750],
  ["M9", 181.920, 104.750],
  ["M9", 181.920, 110.750],
  ["M9", 181.920, 116.750],
  ["M9", 178.920, 104.750],
  ["M9", 178.920, 110.750],
  ["M9", 178.920, 116.750],
  ["M9", 241.920, 104.750],
  ["M9", 241.920, 110.750],
  ["M9", 241.920, 116.750],
  ["M9", 238.920, 104.750],
  ["M9", 238.920, 110.750],
  ["M9", 238.920, 116.750],
  ["M9", 235.920, 104.750],
  ["M9", 235.920, 110.750],
  ["M9", 235.920, 116.750],
  ["M9", 232.920, 104.750],
  ["M9", 232.920, 110.750],
  ["M9", 232.920, 116.750],
  ["M9", 229.920, 104.750],
  ["M9", 229.920, 110.750],
  ["M9", 229.920, 116.750],
  ["M9", 226.920, 104.750],
  ["M9", 226.920, 110.750],
  ["M9", 226.920, 116.750],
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
reason = "loaded once for each request, as its acknowledge first rises, and not again after a core reset, so it is stable while the ring station samples it on the synchronized acknowledge"
