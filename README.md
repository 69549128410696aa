# Vanuatu-BTI

Vanuatu-BTI is the bonded-term import unit of one geometry core of a molecular-dynamics
node ASIC. Each time step it walks a table of bonded terms (bonds, angles and dihedrals),
reads local member positions from the atom memory, looks remote ones up in a two-way
position cache, requests misses from their home nodes, and hands complete terms to the
bonded-force pipeline. The block is implemented flat on the ASAP7 kit at 900 MHz with nine
SRAM macros.

<img src="doc/images/layout.png" alt="Routed layout" width="480">

Release 1.0 holds two levels, each signed off by the sign-off command (SIGNOFF PASS):
`bti`, the frozen block on today's kit, and `bti_eco`, the same block taken through the kit
owners' update by ECO. The only open sign-off item is a performance estimate, listed below and in
`signoff/pending`. The [release notes](doc/release.rst) say how to rebuild it.

## Targets and results

Figures are from the sign-off runs named in the last column: `layout_signoff_frozen`
(runs/layout_signoff_frozen.rst, frozen block at commit 17069ed) and `eco_kit_update`
(runs/eco_kit_update.rst, the ECO on that database at commit 9e102ec), and from the release
run of `make signoff` (runs/release_1_0.rst, `release_1_0`), whose figures agreed with both. Paths into and out of the
SRAM macros rest on their typical-only timing views, so slack figures there are estimates.

| Target | Limit | `bti` (kit rules) | `bti_eco` (scaled rules) | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup | 1.111 ns (900 MHz), 3% uncertainty, 5% OCV | +67.9 ps func SS | +41.6 ps func SS | layout_signoff_frozen, eco_kit_update, release_1_0 |
| Setup margin of the frozen block (R11) | 40 ps at SS | +67.9 ps; +44.6 ps under scaled capacitance (flow extraction) | | layout_signoff_frozen (the scaled figure from `make flow-scaled-timing` on it), release_1_0 |
| Hold, every mode and corner | 8 ps uncertainty | +4.0 ps (FF) | +9.5 ps (FF) | layout_signoff_frozen, eco_kit_update, release_1_0 |
| Scan-shift hold of `scan_en` | 0 | +61.5 ps slow, +34.4 ps fast | | flow-clocks on the frozen block |
| Ring clock and scan shift | 10 ns | +419.8 ps shift SS | | layout_signoff_frozen, release_1_0 |
| Outline | 2:1, 50% starting utilization, die at most 29,600 um2 | 243.00 x 121.50 um, 29,524.5 um2, 54.5% used | same | layout_signoff_frozen, release_1_0 |
| Placed cells | about 50,000 (ceiling 100,000) | 58,303 placed, 47,717 synthesized | 58,593 | layout_signoff_frozen, eco_kit_update, release_1_0 |
| SLVT share | at most 28% of cells | 2.4% | 1.9% | cell report of each final netlist |
| Static IR drop | 2% per rail | 1.03% VDD, 1.12% VSS | 1.03%, 1.12% | layout_signoff_frozen, eco_kit_update, release_1_0 |
| Kit update: banned cells | none left | | 0 of 1,230 | eco_kit_update, release_1_0 |
| Kit update: changed cells | banned + 3% (2,979) | | 1,722 | eco_kit_update, release_1_0 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | same | layout_signoff_frozen, release_1_0 |
| DRC, LVS, routing | no marker | 0 router violations, DRC and LVS pass | same | layout_signoff_frozen, eco_kit_update, release_1_0 |
| Resident dihedral interval | at most 4 cycles | 4 | | bench, run resident |
| Resident dispatch latency | at most 10 cycles | 10 (four local members), 8 (one) | | bench, run resident |
| Remote-miss interval, 400-cycle round trip | 8.4 cycles estimated at 48 entries | **10.93** (11.33 with shared atoms) | | bench, run workload |
| Coverage | 90% of lines and branches | 100% and 100% | same | layout_signoff_frozen, release_1_0 |
| Mutants | 85% overall, 70% in control | 90% and 100% | same | layout_signoff_frozen, release_1_0 |
| Gate-level bench | synthesized and final netlist | 24 of 24 | 24 of 24 | layout_signoff_frozen, eco_kit_update, release_1_0 |
| Power at the workload | | 56.4 mW | 56.5 mW | layout_signoff_frozen, eco_kit_update, release_1_0 |

## Status

The RTL is frozen (specification, RTL freeze), and so is the block: `make frozen` rebuilds
its database from committed files at eight threads and checks it against the digests of
commit 17069ed (specification, Frozen block). Closed in this release: the outline at the
specified 50% utilization, the static drop at the queue macros (runs/layout_queue_drop.rst),
the scan-shift hold of `scan_en` at every corner (runs/layout_scan_en_hold.rst), the
in-range reads by tracker tag with an equivalence proof that allows no unknown value, the
evidence behind the three surviving mutants (`make mutant-outputs`), the kit update and its
ECO, and the hand-off views. Open and known:

- The sustained remote-miss interval is 10.93 cycles at 48 tracker entries, against the
  8.4 that the specification estimates, because fills and parked-term releases hold the
  cache tag port in bursts (`signoff/pending`).
- The worst hold slack of the frozen block is 4.0 ps at FF, on inputs of the local-read
  channel whose minimum input delay counts from the registers' mean clock arrival.
- The sign-off DRC runs its deck on 65 of the 325 windows of the die, and LVS traces the
  metal to the cells' pins without extracting devices.
- Started from a random state, 13 of 30 RTL runs of `ring_reset` stop at an assertion in
  the first cycle, before the reset tree has acted (verification plan).

## Using the repository

Tools that the project needs: `signoff` (the sign-off command, installed on the machine),
the OpenROAD flow scripts (`$FLOW_HOME`), Yosys, OpenROAD, KLayout, Verilator, Python 3,
and the synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make ci` | The test command: own checks, bench and mutants, the flow through placement, early sign-off, equivalence, floorplan and scan checks |
| `make synth` | Synthesis into `build/synth` |
| `make flow-final` | Floorplan to routed GDS and final DEF in `build/flow` |
| `make kit-update` | The kit update's banned cells with their replacements, and the scaled extraction rules and layer estimates, in `build/kit_update` (specification, Kit update) |
| `make eco` | The kit update as an ECO on the frozen database: swap, repair, incremental route and fill, GDS, in `build/eco`, and the patch files in `eco/` |
| `make signoff-eco` | The ECO, its own checks (banned cells, changed cells, macros, SLVT share, scan chains), then the sign-off command on `signoff/bti_eco.toml` |
| `make frozen` | The frozen block's database at eight threads, checked against `signoff/frozen.sha256` |
| `make signoff` | Release 1.0 from a clean checkout: the frozen block, the project's own scripts on it, the sign-off command on it, then the ECO, its own checks and the sign-off command on it, both with the release bars (figures compared with `runs/signoff.csv`) |
| `make handoff` | The hand-off views of the final database (GDS, LEF, Liberty, netlists, SPEF, SDC) with their checks and manifest in `build/handoff/bti`; `HANDOFF_LEVEL=bti_eco` for the ECO |
| `make handoff-check-fail` | The hand-off checks, each failing on a bad copy of a view |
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
