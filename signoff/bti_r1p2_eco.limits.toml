# Vanuatu-BTI bonded-term import unit, release 1.2.1: release 1.2, the 1 GHz
# speed grade, changed by a functional ECO on its routed database so that an
# atom that answers late no longer holds the parked terms behind it for further
# round trips. The limits of release 1.2, with a bar on the sustained
# remote-miss interval when some atoms answer late. Slow corner SS 0.63 V
# 100 C, hold at FF too.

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

# core clock, 1 GHz; setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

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

# SRAM power as specified at 900 MHz, scaled by 1000/900 to the 1 GHz clock
[power.macro_mw]
fakeram_256x128 = 3.34
fakeram_256x64 = 2.23
fakeram7_256x32 = 1.67
fakeram7_256x34 = 1.67
fakeregfile_32x46 = 0.56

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

# sustained remote misses, at the 400-cycle round trip of 900 MHz and at 444
# cycles, the same 444 ns at 1 GHz: an entry lives the round trip and about 9
# cycles more, so 48 entries give one miss every 453 / 48 = 9.4 cycles at 444,
# and the tracker is sized so that the slower round trip still meets the bar
# of release 1.1
[[goal]]
figure = "bench_max_remote_miss_interval"
max = 8.6

# with each remote atom shared by three terms, at both round trips: release
# 1.1's 9.93 cycles per request within 2%
[[goal]]
figure = "bench_max_remote_miss_interval_shared"
max = 10.13
# one remote atom in 64 answered late costs at most 5% of the same run's
# sustained remote-miss interval, at each round trip: 800 cycles after its
# request at the 400-cycle round trip, and 889 at 444 (the 889 ns that 800
# cycles take at 900 MHz); release 1.1 loses 3.4% so at its tracker's bound
# (8.80 against 8.51 cycles)
[[goal]]
figure = "slow_atom_cost"
value = "bench_sustained_miss_interval_slow_atoms / bench_sustained_miss_interval"
max = 1.05
[[goal]]
figure = "slow_atom_cost_444"
value = "bench_sustained_miss_interval_slow_atoms_444 / bench_sustained_miss_interval_444"
max = 1.05
