# Vanuatu-BTI

Vanuatu-BTI is the bonded-term import unit of one geometry core of a molecular-dynamics
node ASIC. Each time step it walks a table of bonded terms (bonds, angles and dihedrals),
reads local member positions from the atom memory, looks remote ones up in a two-way
position cache, requests misses from their home nodes, and hands complete terms to the
bonded-force pipeline. The block is implemented flat on the ASAP7 kit at 900 MHz with nine
SRAM macros.

<img src="doc/images/layout.png" alt="Routed layout" width="480">

The block is **not signed off**. The open items are listed below and in `signoff/pending`.

## Targets and results

Figures are from the final sign-off run (runs/layout_signoff_final.rst, `signoff run
signoff/bti.toml --record`) unless the row names another run. Paths into and out of the
SRAM macros rest on their typical-only timing views, so slack figures are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup | 1.111 ns (900 MHz), 3% uncertainty, 5% OCV | +92.6 ps func SS | layout_signoff_final |
| Hold, every mode and corner | 8 ps uncertainty | +6.7 ps func FF, +4.2 ps shift SS | layout_signoff_final |
| Ring clock and scan shift | 10 ns | +358 ps shift SS | layout_signoff_final |
| Kit update's wire capacitance | 40 ps setup margin kept | +88.1 ps at SS | layout_scaled_cap |
| Placed cells | about 50,000 (ceiling 100,000) | 57,559 placed, 47,487 synthesized | layout_signoff_final |
| SLVT share | at most 28% of cells | 3.6% of the routed netlist | cell report of the final netlist |
| Outline | 2:1, 50% starting utilization | 250.56 x 125.28 um die, 51.1% | layout_signoff_final |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | layout_signoff_final |
| Static IR drop | 2% per rail | **3.9% VDD, 4.7% VSS** at the queue macros (cells under 1%) | layout_signoff_final |
| Resident dihedral interval | at most 4 cycles | 4 | bench, run resident |
| Resident dispatch latency | at most 10 cycles | 10 (four local members), 8 (one) | bench, run resident |
| Remote-miss interval, 400-cycle round trip | 8.4 cycles estimated at 48 entries | **10.93** (11.33 with shared atoms) | bench, run workload |
| DRC, LVS, routing | no marker | 0 router violations, DRC and LVS pass | layout_signoff_final |
| Coverage | 90% of lines and branches | 100% and 100% | layout_signoff_final |
| Mutants | 85% overall, 70% in control | 90% and 100% | layout_signoff_final |
| Gate-level bench | synthesized and final netlist | 24 of 24 | layout_signoff_final |
| Power at the workload | | 56.1 mW | layout_signoff_final |

## Status

The RTL is frozen (see the specification, RTL freeze). Every sign-off check of the frozen
block passes except the static IR drop. Open items:

- The drop reaches 3.9% and 4.7% at the two `fakeregfile_32x46` queue macros, while the
  flow's own analysis of the same grid gives 0.9% and 1.2%. The macros' connection to the
  grid is the suspect and is not yet fixed (`signoff/pending`).
- The sustained remote-miss interval is 10.93 cycles at 48 tracker entries, against the
  8.4 that the specification estimates, because fills and parked-term releases hold the
  cache tag port in bursts.
- The ECO level `bti_eco` for the kit update has been run only on a stand-in for the frozen
  database, where its timing and frozen checks pass under the scaled extraction
  (runs/eco_kit_update.rst). It is to be run again on the frozen database at the new outline.
- Hold in scan shift at the slow corner passes by 4.2 ps only.
- The hand-off views are written from the current outline's database (run record
  *Hand-off views of the frozen block*) and must be written again once the new outline
  is routed.
- Every read by tracker tag now stays inside the entry arrays, and the synthesized netlist
  is proved equal to the RTL without any allowance for unknown values (Verification,
  section Equivalence with the RTL). The change adds 230 cells to synthesis (47,717).
  The layout and the sign-off figures above come from the RTL before it and have not been
  rebuilt.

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
| `make eco` | The kit update as an ECO on the database of `make flow-final`: swap, repair, incremental route and fill, GDS, in `build/eco`, and the patch files in `eco/` |
| `make signoff-eco` | The ECO, its own checks (banned cells, changed cells, macros, SLVT share, scan chains), then the sign-off command on `signoff/bti_eco.toml` |
| `make signoff` | The frozen block from a clean checkout to GDS, the project's own scripts on it, then the sign-off command |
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
- Run records in [runs/](runs/)
