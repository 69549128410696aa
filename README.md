# Vanuatu-BTI

Vanuatu-BTI is the bonded-term import unit of one geometry core of a molecular-dynamics
node ASIC. Each time step it walks a table of bonded terms (bonds, angles and dihedrals),
reads local member positions from the atom memory, looks remote ones up in a two-way
position cache, requests misses from their home nodes, and hands complete terms to the
bonded-force pipeline. The block is implemented flat on the ASAP7 kit at 900 MHz, and at
1 GHz in its latest grade, with nine SRAM macros.

<img src="doc/images/layout_r1p2.png" alt="Routed layout of release 1.2 with the reset mends (make flow-r1p2-image, run queue_closure_layout_r1p2)" width="480">

The repository holds five levels. Release 1.0 has `bti`, the frozen block on today's kit,
and `bti_eco`, the same block taken through the kit owners' update by ECO. Release 1.1 has
`bti_r1p1`, whose revised lookup and release scheduling sustains a remote miss every 8.51
cycles at 48 tracker entries (10.93 in release 1.0), laid out anew on the updated kit as a
drop-in for release 1.0. Release 1.1.1 is release 1.1's database with a testbench of record
for its scheduling, `bti_r1p1_tb`. Release 1.2 has `bti_r1p2`, the 1 GHz grade of release
1.1: 54 tracker entries, so that the goals hold at the 444-cycle round trip that the
network keeps at the faster clock, one sequencer change, and a layout on the updated kit as
a drop-in for release 1.0. Release 1.2.1 has `bti_r1p2_eco`, a functional ECO of release
1.2's routed database with a new release rule for the parked-term queue, so that an atom
answered late no longer holds the terms parked behind it for further round trips (23.08 to
7.92 cycles per remote miss with one atom in 64 answered after 800 cycles).

Every level carries the reset mends: no transfer is taken in a cycle in which the core is
in reset, the answers to reads and requests outstanding at a core reset are counted and
dropped while a response after the last of them is handled as any other, the ring station finds the frame again after a ring reset that ends in mid-frame,
and a core reset no longer reloads a snapshot that the ring station may be sampling
(interface specification, Clocks and resets and Register ring). The frozen block, release
1.1 and release 1.2 were laid out again with them, and the kit update's ECO and release
1.2.1's ECO were run again on those layouts. The [release notes](doc/release.rst) say what
changed and how to rebuild each release, including the databases built before the mends.

## Targets and results

The table below gives each release as released, before the reset mends. Commit bbf90f0
builds those databases exactly (`make released-checkout`), and the levels that `make`
builds now carry the mends (Levels with the reset mends, below). Figures are from the
sign-off runs named in the last column: `layout_signoff_frozen`
(runs/layout_signoff_frozen.rst, frozen block at commit 17069ed), `eco_kit_update`
(runs/eco_kit_update.rst, the ECO on that database), `layout_r1p1`
(runs/layout_r1p1.rst, release 1.1 at commit 63160d8, recorded in e38d1dc), `release_1_1_1`
(runs/release_1_1_1.rst, release 1.1.1: the run with `--record` at commit 1e4503d (recorded in 783562e) and
the clean-checkout run of `make signoff` at commit 783562e), and the earlier release
runs of `make signoff` (runs/release_1_0.rst and runs/release_1_1.rst). Release 1.2's
figures are from `layout_r1p2` (runs/layout_r1p2.rst, the run with `--record` at commit
7913fd6, recorded in 327af33) and `release_1_2` (runs/release_1_2.rst, the clean-checkout
run of `make signoff` at commit 327af33). Release 1.2.1's figures are from
`eco_r1p2_record` (runs/eco_r1p2.rst, the run with `--record` on run 24 of the ECO at
commit 8ce6094, recorded in b19edde), `release_1_2_1` (runs/release_1_2_1.rst, the
clean-checkout run of `make signoff` at commit b19edde), its bench of record
(runs/bench_r1p2_eco.rst) and the own checks of `make check-r1p2-eco` in the same record. Paths into and out
of the SRAM macros rest on their typical-only timing views, so slack figures there are
estimates. `bti` is timed with the kit's wire capacitance, `bti_eco`, `bti_r1p1` and
`bti_r1p2` and `bti_r1p2_eco` with the update's. `bti_r1p2` and `bti_r1p2_eco` are timed at 1.000 ns with 30 ps of setup
uncertainty and port budgets at the same shares of the period.

| Target | Limit | `bti` | `bti_eco` | `bti_r1p1` | `bti_r1p2` | `bti_r1p2_eco` | Run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Core clock, setup | 1.111 ns (900 MHz), 1.000 ns (1 GHz) for `bti_r1p2`, 3% uncertainty, 5% OCV | +67.9 ps func SS | +41.6 ps func SS | +92.3 ps func SS | +55.5 ps func SS | +52.1 ps func SS | layout_signoff_frozen, eco_kit_update, layout_r1p1, release_1_1_1, layout_r1p2, release_1_2, eco_r1p2_record, release_1_2_1 |
| Setup margin of the frozen block (R11) | 40 ps at SS | +67.9 ps; +44.6 ps under scaled capacitance (flow extraction) | | | | | layout_signoff_frozen (the scaled figure from `make flow-scaled-timing` on it) |
| Hold, every mode and corner | 8 ps uncertainty | +4.0 ps (FF) | +9.5 ps (FF) | +7.4 ps (FF) | +13.8 ps (FF) | +12.2 ps (FF) | layout_signoff_frozen, eco_kit_update, layout_r1p1, release_1_1_1, layout_r1p2, release_1_2, eco_r1p2_record, release_1_2_1 |
| Scan-shift hold of `scan_en` | 0 | +61.5 ps slow, +34.4 ps fast | | +72.2 ps slow | +72.0 ps slow | not run | `make flow-clocks`, `make flow-r1p1-clocks`, `make flow-r1p2-clocks` |
| Ring clock and scan shift | 10 ns | +419.8 ps shift SS | | +408.7 ps shift SS | +328.3 ps shift SS | +328.5 ps shift SS | layout_signoff_frozen, release_1_1_1, layout_r1p2, release_1_2, eco_r1p2_record, release_1_2_1 |
| Outline | 2:1, 50% starting utilization, die at most 29,600 um2 | 243.00 x 121.50 um, 29,524.5 um2, 54.5% used | same | same, 56% used | same, 56.8% used | same, 57.7% used | layout_signoff_frozen, layout_r1p1, layout_r1p2, eco_r1p2 (`make check-r1p2-eco`) |
| Placed cells | about 50,000 (ceiling 100,000) | 58,303 placed, 47,717 synthesized | 58,593 | 60,720 placed, 50,630 synthesized | 59,154 placed, 50,256 synthesized | 60,630 placed, 51,531 synthesized | layout_signoff_frozen, eco_kit_update, layout_r1p1, release_1_1_1, layout_r1p2, release_1_2, eco_r1p2_record, release_1_2_1 |
| SLVT share | at most 28% of cells | 2.4% | 1.9% | 0.4% | 1.3% | 1.3% | cell report of each final netlist |
| Static IR drop | 2% per rail | 1.03% VDD, 1.12% VSS | 1.03%, 1.12% | 1.03%, 1.12% | 1.14%, 1.24% | 1.24% worst rail | layout_signoff_frozen, eco_kit_update, layout_r1p1, release_1_1_1, layout_r1p2, release_1_2, eco_r1p2_record, release_1_2_1 |
| Kit update: banned cells | none left | | 0 of 1,230 | none used | none used | none used | eco_kit_update, layout_r1p1 (`make banned-r1p1`), layout_r1p2 (`make banned-r1p2`), eco_r1p2 (`make banned-r1p2-eco`) |
| Kit update: changed cells | banned + 3% (2,979) | | 1,722 | | | | eco_kit_update |
| Drop-in for release 1.0 | same ports, pins, pin order, outline | | | same, and the abstract pin for pin | same, and the abstract pin for pin | same, and the abstract pin for pin | layout_r1p1, layout_r1p2 (sign-off's `frozen` check, `make handoff HANDOFF_LEVEL=bti_r1p1` and `bti_r1p2`), eco_r1p2 (`make handoff HANDOFF_LEVEL=bti_r1p2_eco` on run 24) |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | same | same | same | same | layout_signoff_frozen, layout_r1p1, layout_r1p2, release_1_2, eco_r1p2_record, release_1_2_1 |
| DRC, LVS, routing | no marker | 0 router violations, DRC and LVS pass | same | same | same | same | layout_signoff_frozen, eco_kit_update, layout_r1p1, release_1_1_1, layout_r1p2, release_1_2, eco_r1p2_record, release_1_2_1 |
| ECO of release 1.2 (`bti_r1p2_eco`) | no start cell moved, cells removed only from the changed cones, nets rerouted under 5% (3,009) | | | | | 0 moved, 0 removed, 1,476 added (432 registers, 547 cone cells, 116 gates of the entries' state bits, 381 repair cells), 0 resized; 2,207 nets rerouted by sign-off's count (1,476 new, 0 gone, 731 start nets with other wiring, as `make eco-r1p2-targets` counts them) | eco_r1p2_record, release_1_2_1, eco_r1p2 (`make eco-r1p2-targets`) |
| Slow-atom cost, one atom in 64 answered late | at most 1.05 at 400 and at 444 cycles (`bti_r1p2_eco`) | | | | 3.01 at 400, 2.025 at 444 (no goal) | 1.034 at 400, 1.035 at 444 | bench of record, runs sustained and sustained_444; bench_slow_atoms_r1p2_eco, eco_r1p2_record, release_1_2_1 |
| Resident dihedral interval | at most 4 cycles | 4 | 4 | 4 | 4 | 4 | bench, run resident, eco_r1p2_record, release_1_2_1 |
| Resident dispatch latency | at most 10 cycles | 10 (four local members), 8 (one) | same | 10 | 10 | 10 | bench, run resident, eco_r1p2_record, release_1_2_1 |
| Remote-miss interval, 400-cycle round trip | at most 8.6 cycles (`bti_r1p1`, `bti_r1p2`) | **10.93** | **10.93** | 8.51 | 7.66 | 7.66 | bench, run workload; release_1_1_1, layout_r1p2, release_1_2, eco_r1p2_record, release_1_2_1 |
| Remote-miss interval, 444-cycle round trip | at most 8.6 cycles (`bti_r1p2`) | | | | 8.48 | 8.48 | bench of record, run workload_444; layout_r1p2, release_1_2, eco_r1p2_record, release_1_2_1 |
| Remote-miss interval, shared atoms | at most 11.33 cycles (`bti_r1p1`), 10.13 at both round trips (`bti_r1p2`) | 11.33 | 11.33 | 9.93 | 9.62 at 400, 9.57 at 444 | 9.62 at 400, 9.57 at 444 | bench, runs workload and workload_444; release_1_1_1, layout_r1p2, release_1_2, eco_r1p2_record, release_1_2_1 |
| Coverage | 90% of lines and branches | 100% and 100% | same | 100% and 100% | 100% and 100% | 100% and 99.8% | layout_signoff_frozen, release_1_1_1, layout_r1p2, release_1_2, bench_r1p2_eco, eco_r1p2_record, release_1_2_1 |
| Mutants | 26 of 30 overall, 14 of 20 in control | 27 and 20 | same | 27 and 20 by `bti_r1p1_tb` alone; 23 and 20 by the release 1.0 bench alone | 27 and 20 by `bti_r1p2_tb` alone | 27 and 20 by `bti_r1p2_eco_tb` alone | layout_signoff_frozen, release_1_1_1, bench_r1p1, bench_mutants_r1p1, layout_r1p2, bench_r1p2, bench_r1p2_eco, eco_r1p2_record, release_1_2_1 |
| Gate-level bench | synthesized and final netlist | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | layout_signoff_frozen, eco_kit_update, layout_r1p1, release_1_1_1, layout_r1p2, release_1_2, eco_r1p2_record, release_1_2_1 |
| Power at the workload | | 56.4 mW | 56.5 mW | 57.7 mW | 63.5 mW | 63.7 mW | layout_signoff_frozen, eco_kit_update, layout_r1p1, release_1_1_1, layout_r1p2, release_1_2, eco_r1p2_record, release_1_2_1 |
| Global route before detailed routing | no overflow (`bti_r1p2`) | 2 edges | | 82 edges | none | **1 edge** (run 24) | layout_signoff_frozen, layout_r1p1, layout_r1p2, eco_r1p2 |

## Levels with the reset mends

Every level was built again with the reset mends, including the tracker's count of answers
due after a core reset (run record runs/tracker_count.rst), and releases 1.2 and 1.2.1 once
more with release 1.2's queue closure mended (run record runs/queue_closure.rst). Figures
are from each level's sign-off run with `--record` on its current layout, named in the
last row (runs/runs.csv), made one at a time at eight threads; the clean-checkout run of
`make signoff` at commit 9dc7e1d (runs `release_bars_all_LEVEL`, runs/queue_closure.rst)
gave the same slacks to 0.1 ps and every other recorded figure within 2%. The SLVT shares come from the levels' own cell
reports, the overflow from each flow's last global route and from `make eco-r1p2`, and the
ECO figures from the ECO checks in the same `make signoff-*` runs. Bold figures miss a
requirement and stand in `signoff/pending`; none does now. Every target of the table above that this one
does not repeat (outline, routing layers, drop-in pins, banned cells) is checked by the
same sign-off runs and own checks, and passed. Hold at FF is +11.3 ps on `bti_r1p2` and
+11.2 ps on `bti_r1p2_eco`, against the 10 ps that releases 1.2 and 1.2.1 ask.

| Figure | `bti` | `bti_eco` | `bti_r1p1` | `bti_r1p2` | `bti_r1p2_eco` |
| --- | --- | --- | --- | --- | --- |
| Sign-off with `--record` | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Sign-off at the release bars, clean checkout (`make signoff`) | SIGNOFF PASS, 19 of 19 recorded figures | SIGNOFF PASS, 19 of 19 | SIGNOFF PASS, 22 of 22 | SIGNOFF PASS, 22 of 22 | SIGNOFF PASS, 27 of 27 |
| Setup slack, func, SS | +73.7 ps | +38.6 ps | +63.1 ps | +61.8 ps | +45.1 ps |
| Hold slack, worst mode, FF | +7.2 ps | +9.8 ps | +4.6 ps | +11.3 ps | +11.2 ps |
| Placed cells (synthesized) | 58,471 (47,677) | 58,681 (47,677) | 56,504 (47,531) | 60,086 (49,978) | 61,608 (51,972) |
| Standard-cell area | 10,057 um2 | 10,109 um2 | 10,189 um2 | 10,755 um2 | 11,031 um2 |
| Power at the workload | 56.7 mW | 56.8 mW | 56.8 mW | 64.0 mW | 64.2 mW |
| Static IR drop, worst rail | 1.12% | 1.12% | 1.12% | 1.24% | 1.24% |
| Coverage, lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 99.8% |
| Mutants, overall and control | 90% and 100% | 90% and 100% | 90% and 100% | 90% and 100% | 90% and 100% |
| Remote-miss interval, 400 cycles, unique and shared | 10.93 and 11.33 | 10.93 and 11.33 | 8.51 and 9.93 | 7.66 and 9.62 | 7.66 and 9.62 |
| Resident dihedral interval and dispatch latency | 4 and 10 cycles | 4 and 10 cycles | 4 and 10 cycles | 4 and 10 cycles | 4 and 10 cycles |
| Slow-atom cost at 400 and 444 cycles |  |  |  |  | 1.034 and 1.035 |
| Scan shift, setup at SS | +368.3 ps | +359.3 ps | +344.3 ps | +396.1 ps | +396.1 ps |
| Clock skew and slew at TT | 21.3 ps and 38.9 ps | 22.6 ps and 39.8 ps | 19.5 ps and 35.3 ps | 36.1 ps and 38.3 ps | 50.5 ps and 55.2 ps |
| SLVT share (own cell report) | 3.9% | 2.9% | 0.9% | 4.9% | 4.8% |
| DRC, LVS and router violations | pass, pass, 0 | pass, pass, 0 | pass, pass, 0 | pass, pass, 0 | pass, pass, 0 |
| Edges over capacity, last global route | 9 | not recorded | 3 | 0 | 0 |
| ECO: cells changed, or added / moved / removed / resized, and nets rerouted | | 1,995 changed (limit 3,393) | | | 1,522 / 0 / 0 / 0, 2,433 nets (bar 3,056) |
| Run | `tracker_count_bti_record`, `release_bars_all_bti` | `tracker_count_bti_eco_record`, `release_bars_all_bti_eco` | `tracker_count_bti_r1p1_record`, `release_bars_all_bti_r1p1` | `queue_closure_bti_r1p2_record`, `release_bars_all_bti_r1p2` | `queue_closure_bti_r1p2_eco_record`, `release_bars_all_bti_r1p2_eco` |

The kit update's ECO on the new frozen block changes 1,995 cells (770 swapped, 1,015
resized, 210 added) and leaves no banned cell. Release 1.2's global route closes M4 and M6
only over the gcells that lie wholly over a queue macro, and its last route leaves no edge
over capacity, which `make check-r1p2` checks from the router's own result. Release 1.2.1's
ECO on release 1.2's current layout moves, resizes and removes no start cell, adds 1,522
cells and reroutes 2,433 nets against the bar of 3,056, and its incremental global route
leaves no edge over capacity after the repair and 21 further passes. The hand-off views of
every level were built from their current databases (`make handoff`), with all their
checks passing. On a clean clone of commit 9dc7e1d, `make signoff` read SIGNOFF PASS at
the release bars for all five levels in one run of 257 minutes, every figure within 2% of
`runs/signoff.csv`, with every own check of every level passing (runs/queue_closure.rst).

## Status

The release 1.0 RTL in `rtl/` was frozen at RTL freeze (specification, RTL freeze) and has
since changed only by the reset mends. `make frozen` rebuilds the frozen block from
committed files at eight threads and checks it against `signoff/frozen.sha256`, the
digests of its layout with the mends, and `make r1p2-start` checks release 1.2's layout
against the start manifest `signoff/r1p2_start.sha256` before release 1.2.1's ECO. The
databases as released before the mends are rebuilt by the targets of commit bbf90f0 (`make
released-checkout`): there `make frozen` gives the digests of commit 17069ed, `make
r1p2-start` release 1.2's final DEF (SHA-256 e03c098d...) and `make eco-r1p2` release
1.2.1's (9d617e4f...), and `make flow-r1p1-final` gives release 1.1's (ba22de7e...).
Release 1.1 revises seven units in `rtl/r1p1/`, listed by `design_r1p1.json`. Release 1.2
adds its own top (54 tracker entries) and sequencer in `rtl/r1p2/`, listed by
`design_r1p2.json`.

As released, release 1.2.1 read SIGNOFF PASS in its recorded run (`eco_r1p2_record`,
runs/eco_r1p2.rst) and at the release bars in the clean-checkout run of `make signoff`
(`release_1_2_1`, runs/release_1_2_1.rst). One requirement of its ECO was missed: the
incremental global route after repair left one gcell edge over capacity by one track,
where none is asked for; no check of the sign-off command judges it. Closed in release
1.2.1: the slow-atom loss (design review, R24), with a slow-atom cost of 1.034 at the
400-cycle round trip and 1.035 at 444 (3.01 and 2.025 on release 1.2), as a functional ECO
of release 1.2's routed database: no start cell moved or resized, none removed, 432
registers and 1,044 other cells added, 2,207 nets rerouted against the goal of 3,009,
every limit of release 1.2 held, and the abstract unchanged pin for pin; its own bench of
record (`bti_r1p2_eco_tb`, 27 of 30 mutants alone), the committed start manifest of
release 1.2 (R28), and review findings R25 and R27.

Closed in release 1.2: the 1 GHz grade with the goals held at the 400- and 444-cycle round
trips (specification, Release 1.2), its own bench of record `bti_r1p2_tb` (27 of 30
mutants alone), hold of at least 10 ps at FF in every mode after detailed routing (13.8 ps,
scan chains ordered by clock gate), a global route with no overflow before detailed
routing (82 edges in release 1.1), and review findings R19 to R23 (design review, Release
1.2 review).

Closed in release 1.1.1: release 1.1 at the release bars, with a testbench of record that
runs the release 1.0 bench's tests and those of the new scheduling (27 of 30 mutants, run
`release_1_1_1`).

Closed in release 1.1: the sustained remote-miss interval (8.51 cycles at 48 entries,
within 1% of the tracker's bound, specification, Cycle account), a layout on the updated
kit with no banned cell and the update's capacitance at every corner, the drop-in abstract,
and seven review findings on the new scheduling (design review, Release 1.1 review).

Open and known:

- Release 1.0 keeps its remote-miss interval of 10.93 cycles, against the 8.44 that the
  specification estimates (`signoff/pending`).
- As released, the worst hold slack of the frozen block was 4.0 ps at FF, on inputs of the
  local-read channel whose minimum input delay counts from the registers' mean clock
  arrival, and that of release 1.1 was 7.4 ps on a scan link inside the tracker
  (runs/layout_r1p1.rst gives the reason). With the reset mends the frozen block has
  7.2 ps and release 1.1 4.6 ps (Levels with the reset mends). Neither level asks for more
  than sign-off's hold check with its 8 ps of uncertainty, which passes.
- One mutant of release 1.1, the replay queue's room check, changes no output, which a
  proof of the project's own shows (`make replay-space-proof`, verification plan).
- The sign-off DRC runs its deck on 65 of the 325 windows of the die, and LVS traces the
  metal to the cells' pins without extracting devices.
- Started from a random state, 13 of 30 RTL runs of `ring_reset` stop at an assertion in
  the first cycle, before the reset tree has acted (verification plan).
- With one atom in 64 answered after 800 cycles, release 1.2 sustains one remote miss
  every 23.08 cycles, against 8.80 on release 1.1 (runs/bench_slow_atoms_r1p2.rst, design
  review R24). Release 1.2.1 removes this loss.
- The reset bench checks the snapshot rule by an assertion inside the ring station, so it
  judges that rule on the RTL alone, and two of its runs cover less than the faults they
  target (verification plan, Reset bench).
- The proof of the release rule was not run again on the layouts with the reset mends.
- The proof of release 1.2.1's release rule at 4 tracker entries and 4 records is undecided
  after 1,200 s (`make release-rule-proof`, runs/proof_release_rule.rst). A bounded check of
  40 cycles found no failure. One hand-written mutant of the rule (the allocation position
  without the record being written) survives the bench (runs/bench_r1p2_eco.rst).
- With one atom in 16 answered late, or answers after 1,600 cycles, release 1.2.1 still
  loses 6 to 17% (runs/bench_slow_atoms_r1p2_eco.rst). No goal covers those cases.

Tools that the project needs: `signoff` (the sign-off command, installed on the machine),
the OpenROAD flow scripts (`$FLOW_HOME`), Yosys, OpenROAD, KLayout, Verilator, Python 3,
and the synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make ci` | The test command, for releases 1.0, 1.1, 1.2 and 1.2.1: own checks, bench, coverage and mutants (release 1.1, 1.2 and 1.2.1 with their locked benches beside them, and the comparison of their figures), the flow through placement, early sign-off, equivalence, floorplan, scan and banned-cell checks. Release 1.2.1 is an ECO of release 1.2's routed database, which CI does not build: CI runs its synthesis, reset check, bench, coverage, mutants, cycle account and early sign-off on its synthesized netlist, and leaves the ECO, its own checks on the layout and its full sign-off to `make signoff`. It passed on a clean clone of commit 756c962 with an empty environment and HOME in 63 minutes at its default eight threads, alone on the machine (runs/queue_closure.rst) |
| `make synth` | Synthesis into `build/synth` |
| `make flow-final` | Floorplan to routed GDS and final DEF in `build/flow` |
| `make kit-update` | The kit update's banned cells with their replacements, and the scaled extraction rules and layer estimates, in `build/kit_update` (specification, Kit update) |
| `make eco` | The kit update as an ECO on the frozen database: swap, repair, incremental route and fill, GDS, in `build/eco`, and the patch files in `eco/` |
| `make signoff-eco` | The ECO, its own checks (banned cells, changed cells, macros, SLVT share, scan chains), then the sign-off command on `signoff/bti_eco.toml` |
| `make frozen` | The frozen block's database at eight threads, checked against `signoff/frozen.sha256` |
| `make signoff` | Every level from a clean checkout: the frozen block, the project's own scripts on it, the sign-off command on it, then the ECO, its own checks and the sign-off command on it, then release 1.1 and release 1.2, each with its own checks and the sign-off command, then release 1.2.1: the start check of release 1.2's database and its failing case, the ECO, its own checks, the benches' figures and the sign-off command; all with the release bars (figures compared with `runs/signoff.csv`). It passed on a clean clone of commit 9dc7e1d in 257 minutes at eight threads, alone on the machine (runs/queue_closure.rst). Run alone, `make signoff-eco` and `make signoff-r1p2` need the frozen block's layout first (`make frozen`) |
| `make synth-r1p1`, `make flow-r1p1-final` | Release 1.1's synthesis and layout on the updated kit, in `build/r1p1` (the released flow's stages are all there as `flow-r1p1-STAGE`) |
| `make signoff-r1p1` | Release 1.1's layout, its own checks (`make check-r1p1`: banned cells, SLVT share, floorplan, scan shift, equivalence), then the sign-off command on `signoff/bti_r1p1.toml` |
| `make cycle-count` | The cycle account of the bench's workload run (`DESIGN_JSON=design_r1p1.json` for release 1.1, whose bench top the probe now binds to), with `make cycle-count-fail` |
| `make bench-r1p1`, `make bench-locked-r1p1` | Release 1.1's testbench of record, and the release 1.0 bench, on release 1.1's RTL |
| `make bench-figures` | Both benches on release 1.1's RTL, failing unless their workload and resident figures are the same (`make bench-figures-fail` shows it failing); `make bench-r1p1-fail` runs the bench on two RTL copies with a planted fault |
| `make synth-r1p2`, `make flow-r1p2-final` | Release 1.2's synthesis at 1 GHz and layout on the updated kit, in `build/r1p2` (every stage as `flow-r1p2-STAGE`, with `flow-r1p2-classes` for the setup classes and `flow-r1p2-congestion-map` for the global route's overflow, and `flow-r1p2-grt-overflow` for the check that the last global route left no edge over capacity, with `flow-grt-overflow-fail` showing it failing on a log with four) |
| `make signoff-r1p2` | Release 1.2's layout, its own checks (`make check-r1p2`: no edge over capacity after the last global route and the failing case of that check, banned cells, SLVT share, floorplan, scan shift, reset check, equivalence), the figures of its benches, then the sign-off command on `signoff/bti_r1p2.toml` |
| `make bench-r1p2`, `make bench-locked-r1p2`, `make bench-figures-r1p2` | Release 1.2's bench of record, both locked benches on its RTL at 1.000 ns, and the comparison of their 400-cycle workload and resident figures (`make bench-figures-r1p2-fail` shows it failing) |
| `make cycle-count-r1p2` | The cycle account of release 1.2 at the 400- and 444-cycle round trips, with `make cycle-count-fail-r1p2` |
| `make r1p2-start` | Release 1.2's database at eight threads, checked against the start manifest `signoff/r1p2_start.sha256`, with `make r1p2-start-check-fail` |
| `make eco-r1p2` | Release 1.2.1: the patched RTL's synthesis, then the functional ECO on release 1.2's routed database (patch, placement, clocks, scan, route), in `build/r1p2_eco` |
| `make signoff-r1p2-eco` | The start manifest, the ECO, its own checks (`make check-r1p2-eco`: banned cells, SLVT share, floorplan of the routed layout, scan shift, reset check, equivalence), its benches' figures, then the sign-off command on `signoff/bti_r1p2_eco.toml` |
| `make bench-r1p2-eco`, `make bench-figures-r1p2-eco` | Release 1.2.1's bench of record, and the three released benches on its RTL with the comparison of their figures (`make bench-figures-r1p2-eco-fail` shows it failing) |
| `make cycle-count-r1p2-eco` | The cycle account of release 1.2.1 at both round trips, with `make cycle-count-fail-r1p2-eco` |
| `make slow-atoms-r1p2-eco` | Slow-atom runs of releases 1.2 and 1.2.1 at other rates and delays (outside CI) |
| `make release-rule-proof` | The proof of release 1.2.1's release rule on a reduced configuration (outside CI) |
| `make liberty-moved-r1p2-eco` | The timing arcs of release 1.2.1's hand-off models that moved by more than 5 ps against release 1.2's, with `make liberty-moved-fail` |
| `make replay-space-proof` | The proof that release 1.1's replay queue never runs out of room (outside CI; needs SymbiYosys) |
| `make handoff` | The hand-off views of the final database (GDS, LEF, Liberty, netlists, SPEF, SDC) with their checks and manifest in `build/handoff/bti`; `HANDOFF_LEVEL=bti_eco` for the ECO, `HANDOFF_LEVEL=bti_r1p1` for release 1.1, `HANDOFF_LEVEL=bti_r1p2` for release 1.2, `HANDOFF_LEVEL=bti_r1p2_eco` for release 1.2.1 |
| `make handoff-check-fail` | The hand-off checks, each failing on a bad copy of a view |
| `make bench-reset`, `make bench-reset-fail` | The reset bench on the RTL of releases 1.0, 1.1, 1.2 and 1.2.1, and on release 1.2's RTL with the reset mends taken out (the tracker's count of answers due alone for `stray_after_owed`), where every run must report its fault (verification plan, Reset bench) |
| `make released-checkout` | A copy of commit bbf90f0, the last that holds the databases built before the reset mends, in `build/released`, where `make -C build/released frozen` (and its other targets) rebuilds each of them exactly |
| `make mutant-outputs` | The bench's outputs on the RTL against the three surviving mutants (also run by `make signoff`) |
| `make model` | The protocol models (outside CI; installs `rumur`) |

`build/` is where everything is written. Make it a link to a folder outside the checkout
if you want the results to survive a fresh clone.

## Documents

- [Specification](doc/specification.rst) and [interface](doc/interface.rst)
- [Floorplan](doc/floorplan.rst)
- [Chip integration guide](doc/integration.rst)
- [Protocol models](doc/protocol.rst)
- [Verification](doc/verification.rst)
- [Design review](doc/design_review.rst)
- [Release notes](doc/release.rst)
- Run records in [runs/](runs/)
