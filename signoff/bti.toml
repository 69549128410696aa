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

# Supply bumps on the M9 straps: an array of 25 um pitch centred on the die, VDD
# and VSS alternating like a chessboard (each rail every 50 um along rows and
# columns), pads 16 um wide, fed at every strap of their net under the pad;
# written by scripts/power_sources.py from the final DEF
[power]
sources.VDD = [
  ["M9", 18.420, 6.640],
  ["M9", 18.420, 12.640],
  ["M9", 18.420, 18.640],
  ["M9", 15.420, 6.640],
  ["M9", 15.420, 12.640],
  ["M9", 15.420, 18.640],
  ["M9", 12.420, 6.640],
  ["M9", 12.420, 12.640],
  ["M9", 12.420, 18.640],
  ["M9", 9.420, 6.640],
  ["M9", 9.420, 12.640],
  ["M9", 9.420, 18.640],
  ["M9", 6.420, 6.640],
  ["M9", 6.420, 12.640],
  ["M9", 6.420, 18.640],
  ["M9", 69.420, 6.640],
  ["M9", 69.420, 12.640],
  ["M9", 69.420, 18.640],
  ["M9", 66.420, 6.640],
  ["M9", 66.420, 12.640],
  ["M9", 66.420, 18.640],
  ["M9", 63.420, 6.640],
  ["M9", 63.420, 12.640],
  ["M9", 63.420, 18.640],
  ["M9", 60.420, 6.640],
  ["M9", 60.420, 12.640],
  ["M9", 60.420, 18.640],
  ["M9", 57.420, 6.640],
  ["M9", 57.420, 12.640],
  ["M9", 57.420, 18.640],
  ["M9", 120.420, 6.640],
  ["M9", 120.420, 12.640],
  ["M9", 120.420, 18.640],
  ["M9", 117.420, 6.640],
  ["M9", 117.420, 12.640],
  ["M9", 117.420, 18.640],
  ["M9", 114.420, 6.640],
  ["M9", 114.420, 12.640],
  ["M9", 114.420, 18.640],
  ["M9", 111.420, 6.640],
  ["M9", 111.420, 12.640],
  ["M9", 111.420, 18.640],
  ["M9", 108.420, 6.640],
  ["M9", 108.420, 12.640],
  ["M9", 108.420, 18.640],
  ["M9", 105.420, 6.640],
  ["M9", 105.420, 12.640],
  ["M9", 105.420, 18.640],
  ["M9", 168.420, 6.640],
  ["M9", 168.420, 12.640],
  ["M9", 168.420, 18.640],
  ["M9", 165.420, 6.640],
  ["M9", 165.420, 12.640],
  ["M9", 165.420, 18.640],
  ["M9", 162.420, 6.640],
  ["M9", 162.420, 12.640],
  ["M9", 162.420, 18.640],
  ["M9", 159.420, 6.640],
  ["M9", 159.420, 12.640],
  ["M9", 159.420, 18.640],
  ["M9", 156.420, 6.640],
  ["M9", 156.420, 12.640],
  ["M9", 156.420, 18.640],
  ["M9", 219.420, 6.640],
  ["M9", 219.420, 12.640],
  ["M9", 219.420, 18.640],
  ["M9", 216.420, 6.640],
  ["M9", 216.420, 12.640],
  ["M9", 216.420, 18.640],
  ["M9", 213.420, 6.640],
  ["M9", 213.420, 12.640],
  ["M9", 213.420, 18.640],
  ["M9", 210.420, 6.640],
  ["M9", 210.420, 12.640],
  ["M9", 210.420, 18.640],
  ["M9", 207.420, 6.640],
  ["M9", 207.420, 12.640],
  ["M9", 207.420, 18.640],
  ["M9", 45.420, 31.640],
  ["M9", 45.420, 37.640],
  ["M9", 45.420, 43.640],
  ["M9", 42.420, 31.640],
  ["M9", 42.420, 37.640],
  ["M9", 42.420, 43.640],
  ["M9", 39.420, 31.640],
  ["M9", 39.420, 37.640],
  ["M9", 39.420, 43.640],
  ["M9", 36.420, 31.640],
  ["M9", 36.420, 37.640],
  ["M9", 36.420, 43.640],
  ["M9", 33.420, 31.640],
  ["M9", 33.420, 37.640],
  ["M9", 33.420, 43.640],
  ["M9", 30.420, 31.640],
  ["M9", 30.420, 37.640],
  ["M9", 30.420, 43.640],
  ["M9", 93.420, 31.640],
  ["M9", 93.420, 37.640],
  ["M9", 93.420, 43.640],
  ["M9", 90.420, 31.640],
  ["M9", 90.420, 37.640],
  ["M9", 90.420, 43.640],
  ["M9", 87.420, 31.640],
  ["M9", 87.420, 37.640],
  ["M9", 87.420, 43.640],
  ["M9", 84.420, 31.640],
  ["M9", 84.420, 37.640],
  ["M9", 84.420, 43.640],
  ["M9", 81.420, 31.640],
  ["M9", 81.420, 37.640],
  ["M9", 81.420, 43.640],
  ["M9", 144.420, 31.640],
  ["M9", 144.420, 37.640],
  ["M9", 144.420, 43.640],
  ["M9", 141.420, 31.640],
  ["M9", 141.420, 37.640],
  ["M9", 141.420, 43.640],
  ["M9", 138.420, 31.640],
  ["M9", 138.420, 37.640],
  ["M9", 138.420, 43.640],
  ["M9", 135.420, 31.640],
  ["M9", 135.420, 37.640],
  ["M9", 135.420, 43.640],
  ["M9", 132.420, 31.640],
  ["M9", 132.420, 37.640],
  ["M9", 132.420, 43.640],
  ["M9", 195.420, 31.640],
  ["M9", 195.420, 37.640],
  ["M9", 195.420, 43.640],
  ["M9", 192.420, 31.640],
  ["M9", 192.420, 37.640],
  ["M9", 192.420, 43.640],
  ["M9", 189.420, 31.640],
  ["M9", 189.420, 37.640],
  ["M9", 189.420, 43.640],
  ["M9", 186.420, 31.640],
  ["M9", 186.420, 37.640],
  ["M9", 186.420, 43.640],
  ["M9", 183.420, 31.640],
  ["M9", 183.420, 37.640],
  ["M9", 183.420, 43.640],
  ["M9", 180.420, 31.640],
  ["M9", 180.420, 37.640],
  ["M9", 180.420, 43.640],
  ["M9", 243.420, 31.640],
  ["M9", 243.420, 37.640],
  ["M9", 243.420, 43.640],
  ["M9", 240.420, 31.640],
  ["M9", 240.420, 37.640],
  ["M9", 240.420, 43.640],
  ["M9", 237.420, 31.640],
  ["M9", 237.420, 37.640],
  ["M9", 237.420, 43.640],
  ["M9", 234.420, 31.640],
  ["M9", 234.420, 37.640],
  ["M9", 234.420, 43.640],
  ["M9", 231.420, 31.640],
  ["M9", 231.420, 37.640],
  ["M9", 231.420, 43.640],
  ["M9", 18.420, 56.640],
  ["M9", 18.420, 62.640],
  ["M9", 18.420, 68.640],
  ["M9", 15.420, 56.640],
  ["M9", 15.420, 62.640],
  ["M9", 15.420, 68.640],
  ["M9", 12.420, 56.640],
  ["M9", 12.420, 62.640],
  ["M9", 12.420, 68.640],
  ["M9", 9.420, 56.640],
  ["M9", 9.420, 62.640],
  ["M9", 9.420, 68.640],
  ["M9", 6.420, 56.640],
  ["M9", 6.420, 62.640],
  ["M9", 6.420, 68.640],
  ["M9", 69.420, 56.640],
  ["M9", 69.420, 62.640],
  ["M9", 69.420, 68.640],
  ["M9", 66.420, 56.640],
  ["M9", 66.420, 62.640],
  ["M9", 66.420, 68.640],
  ["M9", 63.420, 56.640],
  ["M9", 63.420, 62.640],
  ["M9", 63.420, 68.640],
  ["M9", 60.420, 56.640],
  ["M9", 60.420, 62.640],
  ["M9", 60.420, 68.640],
  ["M9", 57.420, 56.640],
  ["M9", 57.420, 62.640],
  ["M9", 57.420, 68.640],
  ["M9", 120.420, 56.640],
  ["M9", 120.420, 62.640],
  ["M9", 120.420, 68.640],
  ["M9", 117.420, 56.640],
  ["M9", 117.420, 62.640],
  ["M9", 117.420, 68.640],
  ["M9", 114.420, 56.640],
  ["M9", 114.420, 62.640],
  ["M9", 114.420, 68.640],
  ["M9", 111.420, 56.640],
  ["M9", 111.420, 62.640],
  ["M9", 111.420, 68.640],
  ["M9", 108.420, 56.640],
  ["M9", 108.420, 62.640],
  ["M9", 108.420, 68.640],
  ["M9", 105.420, 56.640],
  ["M9", 105.420, 62.640],
  ["M9", 105.420, 68.640],
  ["M9", 168.420, 56.640],
  ["M9", 168.420, 62.640],
  ["M9", 168.420, 68.640],
  ["M9", 165.420, 56.640],
  ["M9", 165.420, 62.640],
  ["M9", 165.420, 68.640],
  ["M9", 162.420, 56.640],
  ["M9", 162.420, 62.640],
  ["M9", 162.420, 68.640],
  ["M9", 159.420, 56.640],
  ["M9", 159.420, 62.640],
  ["M9", 159.420, 68.640],
  ["M9", 156.420, 56.640],
  ["M9", 156.420, 62.640],
  ["M9", 156.420, 68.640],
  ["M9", 219.420, 56.640],
  ["M9", 219.420, 62.640],
  ["M9", 219.420, 68.640],
  ["M9", 216.420, 56.640],
  ["M9", 216.420, 62.640],
  ["M9", 216.420, 68.640],
  ["M9", 213.420, 56.640],
  ["M9", 213.420, 62.640],
  ["M9", 213.420, 68.640],
  ["M9", 210.420, 56.640],
  ["M9", 210.420, 62.640],
  ["M9", 210.420, 68.640],
  ["M9", 207.420, 56.640],
  ["M9", 207.420, 62.640],
  ["M9", 207.420, 68.640],
  ["M9", 45.420, 81.640],
  ["M9", 45.420, 87.640],
  ["M9", 45.420, 93.640],
  ["M9", 42.420, 81.640],
  ["M9", 42.420, 87.640],
  ["M9", 42.420, 93.640],
  ["M9", 39.420, 81.640],
  ["M9", 39.420, 87.640],
  ["M9", 39.420, 93.640],
  ["M9", 36.420, 81.640],
  ["M9", 36.420, 87.640],
  ["M9", 36.420, 93.640],
  ["M9", 33.420, 81.640],
  ["M9", 33.420, 87.640],
  ["M9", 33.420, 93.640],
  ["M9", 30.420, 81.640],
  ["M9", 30.420, 87.640],
  ["M9", 30.420, 93.640],
  ["M9", 93.420, 81.640],
  ["M9", 93.420, 87.640],
  ["M9", 93.420, 93.640],
  ["M9", 90.420, 81.640],
  ["M9", 90.420, 87.640],
  ["M9", 90.420, 93.640],
  ["M9", 87.420, 81.640],
  ["M9", 87.420, 87.640],
  ["M9", 87.420, 93.640],
  ["M9", 84.420, 81.640],
  ["M9", 84.420, 87.640],
  ["M9", 84.420, 93.640],
  ["M9", 81.420, 81.640],
  ["M9", 81.420, 87.640],
  ["M9", 81.420, 93.640],
  ["M9", 144.420, 81.640],
  ["M9", 144.420, 87.640],
  ["M9", 144.420, 93.640],
  ["M9", 141.420, 81.640],
  ["M9", 141.420, 87.640],
  ["M9", 141.420, 93.640],
  ["M9", 138.420, 81.640],
  ["M9", 138.420, 87.640],
  ["M9", 138.420, 93.640],
  ["M9", 135.420, 81.640],
  ["M9", 135.420, 87.640],
  ["M9", 135.420, 93.640],
  ["M9", 132.420, 81.640],
  ["M9", 132.420, 87.640],
  ["M9", 132.420, 93.640],
  ["M9", 195.420, 81.640],
  ["M9", 195.420, 87.640],
  ["M9", 195.420, 93.640],
  ["M9", 192.420, 81.640],
  ["M9", 192.420, 87.640],
  ["M9", 192.420, 93.640],
  ["M9", 189.420, 81.640],
  ["M9", 189.420, 87.640],
  ["M9", 189.420, 93.640],
  ["M9", 186.420, 81.640],
  ["M9", 186.420, 87.640],
  ["M9", 186.420, 93.640],
  ["M9", 183.420, 81.640],
  ["M9", 183.420, 87.640],
  ["M9", 183.420, 93.640],
  ["M9", 180.420, 81.640],
  ["M9", 180.420, 87.640],
  ["M9", 180.420, 93.640],
  ["M9", 243.420, 81.640],
  ["M9", 243.420, 87.640],
  ["M9", 243.420, 93.640],
  ["M9", 240.420, 81.640],
  ["M9", 240.420, 87.640],
  ["M9", 240.420, 93.640],
  ["M9", 237.420, 81.640],
  ["M9", 237.420, 87.640],
  ["M9", 237.420, 93.640],
  ["M9", 234.420, 81.640],
  ["M9", 234.420, 87.640],
  ["M9", 234.420, 93.640],
  ["M9", 231.420, 81.640],
  ["M9", 231.420, 87.640],
  ["M9", 231.420, 93.640],
  ["M9", 18.420, 106.640],
  ["M9", 18.420, 112.640],
  ["M9", 18.420, 118.640],
  ["M9", 15.420, 106.640],
  ["M9", 15.420, 112.640],
  ["M9", 15.420, 118.640],
  ["M9", 12.420, 106.640],
  ["M9", 12.420, 112.640],
  ["M9", 12.420, 118.640],
  ["M9", 9.420, 106.640],
  ["M9", 9.420, 112.640],
  ["M9", 9.420, 118.640],
  ["M9", 6.420, 106.640],
  ["M9", 6.420, 112.640],
  ["M9", 6.420, 118.640],
  ["M9", 69.420, 106.640],
  ["M9", 69.420, 112.640],
  ["M9", 69.420, 118.640],
  ["M9", 66.420, 106.640],
  ["M9", 66.420, 112.640],
  ["M9", 66.420, 118.640],
  ["M9", 63.420, 106.640],
  ["M9", 63.420, 112.640],
  ["M9", 63.420, 118.640],
  ["M9", 60.420, 106.640],
  ["M9", 60.420, 112.640],
  ["M9", 60.420, 118.640],
  ["M9", 57.420, 106.640],
  ["M9", 57.420, 112.640],
  ["M9", 57.420, 118.640],
  ["M9", 120.420, 106.640],
  ["M9", 120.420, 112.640],
  ["M9", 120.420, 118.640],
  ["M9", 117.420, 106.640],
  ["M9", 117.420, 112.640],
  ["M9", 117.420, 118.640],
  ["M9", 114.420, 106.640],
  ["M9", 114.420, 112.640],
  ["M9", 114.420, 118.640],
  ["M9", 111.420, 106.640],
  ["M9", 111.420, 112.640],
  ["M9", 111.420, 118.640],
  ["M9", 108.420, 106.640],
  ["M9", 108.420, 112.640],
  ["M9", 108.420, 118.640],
  ["M9", 105.420, 106.640],
  ["M9", 105.420, 112.640],
  ["M9", 105.420, 118.640],
  ["M9", 168.420, 106.640],
  ["M9", 168.420, 112.640],
  ["M9", 168.420, 118.640],
  ["M9", 165.420, 106.640],
  ["M9", 165.420, 112.640],
  ["M9", 165.420, 118.640],
  ["M9", 162.420, 106.640],
  ["M9", 162.420, 112.640],
  ["M9", 162.420, 118.640],
  ["M9", 159.420, 106.640],
  ["M9", 159.420, 112.640],
  ["M9", 159.420, 118.640],
  ["M9", 156.420, 106.640],
  ["M9", 156.420, 112.640],
  ["M9", 156.420, 118.640],
  ["M9", 219.420, 106.640],
  ["M9", 219.420, 112.640],
  ["M9", 219.420, 118.640],
  ["M9", 216.420, 106.640],
  ["M9", 216.420, 112.640],
  ["M9", 216.420, 118.640],
  ["M9", 213.420, 106.640],
  ["M9", 213.420, 112.640],
  ["M9", 213.420, 118.640],
  ["M9", 210.420, 106.640],
  ["M9", 210.420, 112.640],
  ["M9", 210.420, 118.640],
  ["M9", 207.420, 106.640],
  ["M9", 207.420, 112.640],
  ["M9", 207.420, 118.640],
]
sources.VSS = [
  ["M9", 43.920, 6.640],
  ["M9", 43.920, 12.640],
  ["M9", 43.920, 18.640],
  ["M9", 40.920, 6.640],
  ["M9", 40.920, 12.640],
  ["M9", 40.920, 18.640],
  ["M9", 37.920, 6.640],
  ["M9", 37.920, 12.640],
  ["M9", 37.920, 18.640],
  ["M9", 34.920, 6.640],
  ["M9", 34.920, 12.640],
  ["M9", 34.920, 18.640],
  ["M9", 31.920, 6.640],
  ["M9", 31.920, 12.640],
  ["M9", 31.920, 18.640],
  ["M9", 94.920, 6.640],
  ["M9", 94.920, 12.640],
  ["M9", 94.920, 18.640],
  ["M9", 91.920, 6.640],
  ["M9", 91.920, 12.640],
  ["M9", 91.920, 18.640],
  ["M9", 88.920, 6.640],
  ["M9", 88.920, 12.640],
  ["M9", 88.920, 18.640],
  ["M9", 85.920, 6.640],
  ["M9", 85.920, 12.640],
  ["M9", 85.920, 18.640],
  ["M9", 82.920, 6.640],
  ["M9", 82.920, 12.640],
  ["M9", 82.920, 18.640],
  ["M9", 79.920, 6.640],
  ["M9", 79.920, 12.640],
  ["M9", 79.920, 18.640],
  ["M9", 142.920, 6.640],
  ["M9", 142.920, 12.640],
  ["M9", 142.920, 18.640],
  ["M9", 139.920, 6.640],
  ["M9", 139.920, 12.640],
  ["M9", 139.920, 18.640],
  ["M9", 136.920, 6.640],
  ["M9", 136.920, 12.640],
  ["M9", 136.920, 18.640],
  ["M9", 133.920, 6.640],
  ["M9", 133.920, 12.640],
  ["M9", 133.920, 18.640],
  ["M9", 130.920, 6.640],
  ["M9", 130.920, 12.640],
  ["M9", 130.920, 18.640],
  ["M9", 193.920, 6.640],
  ["M9", 193.920, 12.640],
  ["M9", 193.920, 18.640],
  ["M9", 190.920, 6.640],
  ["M9", 190.920, 12.640],
  ["M9", 190.920, 18.640],
  ["M9", 187.920, 6.640],
  ["M9", 187.920, 12.640],
  ["M9", 187.920, 18.640],
  ["M9", 184.920, 6.640],
  ["M9", 184.920, 12.640],
  ["M9", 184.920, 18.640],
  ["M9", 181.920, 6.640],
  ["M9", 181.920, 12.640],
  ["M9", 181.920, 18.640],
  ["M9", 244.920, 6.640],
  ["M9", 244.920, 12.640],
  ["M9", 244.920, 18.640],
  ["M9", 241.920, 6.640],
  ["M9", 241.920, 12.640],
  ["M9", 241.920, 18.640],
  ["M9", 238.920, 6.640],
  ["M9", 238.920, 12.640],
  ["M9", 238.920, 18.640],
  ["M9", 235.920, 6.640],
  ["M9", 235.920, 12.640],
  ["M9", 235.920, 18.640],
  ["M9", 232.920, 6.640],
  ["M9", 232.920, 12.640],
  ["M9", 232.920, 18.640],
  ["M9", 229.920, 6.640],
  ["M9", 229.920, 12.640],
  ["M9", 229.920, 18.640],
  ["M9", 19.920, 31.640],
  ["M9", 19.920, 37.640],
  ["M9", 19.920, 43.640],
  ["M9", 16.920, 31.640],
  ["M9", 16.920, 37.640],
  ["M9", 16.920, 43.640],
  ["M9", 13.920, 31.640],
  ["M9", 13.920, 37.640],
  ["M9", 13.920, 43.640],
  ["M9", 10.920, 31.640],
  ["M9", 10.920, 37.640],
  ["M9", 10.920, 43.640],
  ["M9", 7.920, 31.640],
  ["M9", 7.920, 37.640],
  ["M9", 7.920, 43.640],
  ["M9", 4.920, 31.640],
  ["M9", 4.920, 37.640],
  ["M9", 4.920, 43.640],
  ["M9", 67.920, 31.640],
  ["M9", 67.920, 37.640],
  ["M9", 67.920, 43.640],
  ["M9", 64.920, 31.640],
  ["M9", 64.920, 37.640],
  ["M9", 64.920, 43.640],
  ["M9", 61.920, 31.640],
  ["M9", 61.920, 37.640],
  ["M9", 61.920, 43.640],
  ["M9", 58.920, 31.640],
  ["M9", 58.920, 37.640],
  ["M9", 58.920, 43.640],
  ["M9", 55.920, 31.640],
  ["M9", 55.920, 37.640],
  ["M9", 55.920, 43.640],
  ["M9", 118.920, 31.640],
  ["M9", 118.920, 37.640],
  ["M9", 118.920, 43.640],
  ["M9", 115.920, 31.640],
  ["M9", 115.920, 37.640],
  ["M9", 115.920, 43.640],
  ["M9", 112.920, 31.640],
  ["M9", 112.920, 37.640],
  ["M9", 112.920, 43.640],
  ["M9", 109.920, 31.640],
  ["M9", 109.920, 37.640],
  ["M9", 109.920, 43.640],
  ["M9", 106.920, 31.640],
  ["M9", 106.920, 37.640],
  ["M9", 106.920, 43.640],
  ["M9", 169.920, 31.640],
  ["M9", 169.920, 37.640],
  ["M9", 169.920, 43.640],
  ["M9", 166.920, 31.640],
  ["M9", 166.920, 37.640],
  ["M9", 166.920, 43.640],
  ["M9", 163.920, 31.640],
  ["M9", 163.920, 37.640],
  ["M9", 163.920, 43.640],
  ["M9", 160.920, 31.640],
  ["M9", 160.920, 37.640],
  ["M9", 160.920, 43.640],
  ["M9", 157.920, 31.640],
  ["M9", 157.920, 37.640],
  ["M9", 157.920, 43.640],
  ["M9", 154.920, 31.640],
  ["M9", 154.920, 37.640],
  ["M9", 154.920, 43.640],
  ["M9", 217.920, 31.640],
  ["M9", 217.920, 37.640],
  ["M9", 217.920, 43.640],
  ["M9", 214.920, 31.640],
  ["M9", 214.920, 37.640],
  ["M9", 214.920, 43.640],
  ["M9", 211.920, 31.640],
  ["M9", 211.920, 37.640],
  ["M9", 211.920, 43.640],
  ["M9", 208.920, 31.640],
  ["M9", 208.920, 37.640],
  ["M9", 208.920, 43.640],
  ["M9", 205.920, 31.640],
  ["M9", 205.920, 37.640],
  ["M9", 205.920, 43.640],
  ["M9", 43.920, 56.640],
  ["M9", 43.920, 62.640],
  ["M9", 43.920, 68.640],
  ["M9", 40.920, 56.640],
  ["M9", 40.920, 62.640],
  ["M9", 40.920, 68.640],
  ["M9", 37.920, 56.640],
  ["M9", 37.920, 62.640],
  ["M9", 37.920, 68.640],
  ["M9", 34.920, 56.640],
  ["M9", 34.920, 62.640],
  ["M9", 34.920, 68.640],
  ["M9", 31.920, 56.640],
  ["M9", 31.920, 62.640],
  ["M9", 31.920, 68.640],
  ["M9", 94.920, 56.640],
  ["M9", 94.920, 62.640],
  ["M9", 94.920, 68.640],
  ["M9", 91.920, 56.640],
  ["M9", 91.920, 62.640],
  ["M9", 91.920, 68.640],
  ["M9", 88.920, 56.640],
  ["M9", 88.920, 62.640],
  ["M9", 88.920, 68.640],
  ["M9", 85.920, 56.640],
  ["M9", 85.920, 62.640],
  ["M9", 85.920, 68.640],
  ["M9", 82.920, 56.640],
  ["M9", 82.920, 62.640],
  ["M9", 82.920, 68.640],
  ["M9", 79.920, 56.640],
  ["M9", 79.920, 62.640],
  ["M9", 79.920, 68.640],
  ["M9", 142.920, 56.640],
  ["M9", 142.920, 62.640],
  ["M9", 142.920, 68.640],
  ["M9", 139.920, 56.640],
  ["M9", 139.920, 62.640],
  ["M9", 139.920, 68.640],
  ["M9", 136.920, 56.640],
  ["M9", 136.920, 62.640],
  ["M9", 136.920, 68.640],
  ["M9", 133.920, 56.640],
  ["M9", 133.920, 62.640],
  ["M9", 133.920, 68.640],
  ["M9", 130.920, 56.640],
  ["M9", 130.920, 62.640],
  ["M9", 130.920, 68.640],
  ["M9", 193.920, 56.640],
  ["M9", 193.920, 62.640],
  ["M9", 193.920, 68.640],
  ["M9", 190.920, 56.640],
  ["M9", 190.920, 62.640],
  ["M9", 190.920, 68.640],
  ["M9", 187.920, 56.640],
  ["M9", 187.920, 62.640],
  ["M9", 187.920, 68.640],
  ["M9", 184.920, 56.640],
  ["M9", 184.920, 62.640],
  ["M9", 184.920, 68.640],
  ["M9", 181.920, 56.640],
  ["M9", 181.920, 62.640],
  ["M9", 181.920, 68.640],
  ["M9", 244.920, 56.640],
  ["M9", 244.920, 62.640],
  ["M9", 244.920, 68.640],
  ["M9", 241.920, 56.640],
  ["M9", 241.920, 62.640],
  ["M9", 241.920, 68.640],
  ["M9", 238.920, 56.640],
  ["M9", 238.920, 62.640],
  ["M9", 238.920, 68.640],
  ["M9", 235.920, 56.640],
  ["M9", 235.920, 62.640],
  ["M9", 235.920, 68.640],
  ["M9", 232.920, 56.640],
  ["M9", 232.920, 62.640],
  ["M9", 232.920, 68.640],
  ["M9", 229.920, 56.640],
  ["M9", 229.920, 62.640],
  ["M9", 229.920, 68.640],
  ["M9", 19.920, 81.640],
  ["M9", 19.920, 87.640],
  ["M9", 19.920, 93.640],
  ["M9", 16.920, 81.640],
  ["M9", 16.920, 87.640],
  ["M9", 16.920, 93.640],
  ["M9", 13.920, 81.640],
  ["M9", 13.920, 87.640],
  ["M9", 13.920, 93.640],
  ["M9", 10.920, 81.640],
  ["M9", 10.920, 87.640],
  ["M9", 10.920, 93.640],
  ["M9", 7.920, 81.640],
  ["M9", 7.920, 87.640],
  ["M9", 7.920, 93.640],
  ["M9", 4.920, 81.640],
  ["M9", 4.920, 87.640],
  ["M9", 4.920, 93.640],
  ["M9", 67.920, 81.640],
  ["M9", 67.920, 87.640],
  ["M9", 67.920, 93.640],
  ["M9", 64.920, 81.640],
  ["M9", 64.920, 87.640],
  ["M9", 64.920, 93.640],
  ["M9", 61.920, 81.640],
  ["M9", 61.920, 87.640],
  ["M9", 61.920, 93.640],
  ["M9", 58.920, 81.640],
  ["M9", 58.920, 87.640],
  ["M9", 58.920, 93.640],
  ["M9", 55.920, 81.640],
  ["M9", 55.920, 87.640],
  ["M9", 55.920, 93.640],
  ["M9", 118.920, 81.640],
  ["M9", 118.920, 87.640],
  ["M9", 118.920, 93.640],
  ["M9", 115.920, 81.640],
  ["M9", 115.920, 87.640],
  ["M9", 115.920, 93.640],
  ["M9", 112.920, 81.640],
  ["M9", 112.920, 87.640],
  ["M9", 112.920, 93.640],
  ["M9", 109.920, 81.640],
  ["M9", 109.920, 87.640],
  ["M9", 109.920, 93.640],
  ["M9", 106.920, 81.640],
  ["M9", 106.920, 87.640],
  ["M9", 106.920, 93.640],
  ["M9", 169.920, 81.640],
  ["M9", 169.920, 87.640],
  ["M9", 169.920, 93.640],
  ["M9", 166.920, 81.640],
  ["M9", 166.920, 87.640],
  ["M9", 166.920, 93.640],
  ["M9", 163.920, 81.640],
  ["M9", 163.920, 87.640],
  ["M9", 163.920, 93.640],
  ["M9", 160.920, 81.640],
  ["M9", 160.920, 87.640],
  ["M9", 160.920, 93.640],
  ["M9", 157.920, 81.640],
  ["M9", 157.920, 87.640],
  ["M9", 157.920, 93.640],
  ["M9", 154.920, 81.640],
  ["M9", 154.920, 87.640],
  ["M9", 154.920, 93.640],
  ["M9", 217.920, 81.640],
  ["M9", 217.920, 87.640],
  ["M9", 217.920, 93.640],
  ["M9", 214.920, 81.640],
  ["M9", 214.920, 87.640],
  ["M9", 214.920, 93.640],
  ["M9", 211.920, 81.640],
  ["M9", 211.920, 87.640],
  ["M9", 211.920, 93.640],
  ["M9", 208.920, 81.640],
  ["M9", 208.920, 87.640],
  ["M9", 208.920, 93.640],
  ["M9", 205.920, 81.640],
  ["M9", 205.920, 87.640],
  ["M9", 205.920, 93.640],
  ["M9", 43.920, 106.640],
  ["M9", 43.920, 112.640],
  ["M9", 43.920, 118.640],
  ["M9", 40.920, 106.640],
  ["M9", 40.920, 112.640],
  ["M9", 40.920, 118.640],
  ["M9", 37.920, 106.640],
  ["M9", 37.920, 112.640],
  ["M9", 37.920, 118.640],
  ["M9", 34.920, 106.640],
  ["M9", 34.920, 112.640],
  ["M9", 34.920, 118.640],
  ["M9", 31.920, 106.640],
  ["M9", 31.920, 112.640],
  ["M9", 31.920, 118.640],
  ["M9", 94.920, 106.640],
  ["M9", 94.920, 112.640],
  ["M9", 94.920, 118.640],
  ["M9", 91.920, 106.640],
  ["M9", 91.920, 112.640],
  ["M9", 91.920, 118.640],
  ["M9", 88.920, 106.640],
  ["M9", 88.920, 112.640],
  ["M9", 88.920, 118.640],
  ["M9", 85.920, 106.640],
  ["M9", 85.920, 112.640],
  ["M9", 85.920, 118.640],
  ["M9", 82.920, 106.640],
  ["M9", 82.920, 112.640],
  ["M9", 82.920, 118.640],
  ["M9", 79.920, 106.640],
  ["M9", 79.920, 112.640],
  ["M9", 79.920, 118.640],
  ["M9", 142.920, 106.640],
  ["M9", 142.920, 112.640],
  ["M9", 142.920, 118.640],
  ["M9", 139.920, 106.640],
  ["M9", 139.920, 112.640],
  ["M9", 139.920, 118.640],
  ["M9", 136.920, 106.640],
  ["M9", 136.920, 112.640],
  ["M9", 136.920, 118.640],
  ["M9", 133.920, 106.640],
  ["M9", 133.920, 112.640],
  ["M9", 133.920, 118.640],
  ["M9", 130.920, 106.640],
  ["M9", 130.920, 112.640],
  ["M9", 130.920, 118.640],
  ["M9", 193.920, 106.640],
  ["M9", 193.920, 112.640],
  ["M9", 193.920, 118.640],
  ["M9", 190.920, 106.640],
  ["M9", 190.920, 112.640],
  ["M9", 190.920, 118.640],
  ["M9", 187.920, 106.640],
  ["M9", 187.920, 112.640],
  ["M9", 187.920, 118.640],
  ["M9", 184.920, 106.640],
  ["M9", 184.920, 112.640],
  ["M9", 184.920, 118.640],
  ["M9", 181.920, 106.640],
  ["M9", 181.920, 112.640],
  ["M9", 181.920, 118.640],
  ["M9", 244.920, 106.640],
  ["M9", 244.920, 112.640],
  ["M9", 244.920, 118.640],
  ["M9", 241.920, 106.640],
  ["M9", 241.920, 112.640],
  ["M9", 241.920, 118.640],
  ["M9", 238.920, 106.640],
  ["M9", 238.920, 112.640],
  ["M9", 238.920, 118.640],
  ["M9", 235.920, 106.640],
  ["M9", 235.920, 112.640],
  ["M9", 235.920, 118.640],
  ["M9", 232.920, 106.640],
  ["M9", 232.920, 112.640],
  ["M9", 232.920, 118.640],
  ["M9", 229.920, 106.640],
  ["M9", 229.920, 112.640],
  ["M9", 229.920, 118.640],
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
