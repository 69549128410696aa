# Vanuatu-BTI bonded-term import unit, release 1.1: the lookup and release
# scheduling revised so that the sustained remote-miss rate reaches the bound
# that the tracker entries set, laid out anew on the updated kit (banned cells
# unused, wire capacitance of the update at every corner) within the outline,
# macros and pins of the frozen block. The same limits as the frozen block and
# the ECO, and the throughput goals below. Slow corner SS 0.63 V 100 C, hold at
# FF too.

kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2.0

# signal routing M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# longest bound on a crossing between clk and ring_clk or an asynchronous input
[timing]
max_delay_ns = 1.0

# core clock, 900 MHz; setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0334]

# ring clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift, 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# term dispatch; the force pipeline abuts the north edge
[[timing.port]]
name = "dispatch_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# term load
[[timing.port]]
name = "tload_*"
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]

# position request; the adapter's logic sits far from its pins
[[timing.port]]
name = "preq_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
load_ff = 10.0

# position response
[[timing.port]]
name = "presp_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# local atom-memory read, request out
[[timing.port]]
name = "lrd_req_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# local atom-memory read, response back
[[timing.port]]
name = "lrd_resp_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

# register ring, 40% of the ring period
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# every other port in the functional mode (scan ports)
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# SRAM power as specified
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeram7_256x32 = 1.5
fakeram7_256x34 = 1.5
fakeregfile_32x46 = 0.5

# resident dihedrals dispatch every four cycles
[[goal]]
figure = "bench_max_resident_dihedral_interval"
max = 4.0

# a resident four-member term dispatches within ten cycles of its table read
[[goal]]
figure = "bench_max_resident_dispatch_latency"
max = 10.0

# outline at 50% starting utilization: synthesized standard cells with their
# scan flip-flops (8,861 um2 at 48 tracker entries) and the nine macros
# (5,495 um2) fill half of the core, 28,713 um2; with a 1.08 um margin
# round the core, a 2:1 die is 243.0 x 121.5 um, 29,525 um2, and the bar
# leaves room for rounding to rows and sites
[[goal]]
figure = "die_area_um2"
max = 29600.0

# sustained remote misses at the bound that 48 tracker entries set: an entry
# lives about 405 cycles (allocation, request queue, the 400-cycle round trip,
# response register and fill), so one miss every 405 / 48 = 8.44 cycles; the
# bar allows 2% for the cycles between a fill and the next allocation
[[goal]]
figure = "bench_max_remote_miss_interval"
max = 8.6

# with each remote atom shared by three terms: no slower than release 1.0
# (11.33 cycles per request)
[[goal]]
figure = "bench_max_remote_miss_interval_shared"
max = 11.33
