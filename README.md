# Vanuatu-BTI

Vanuatu-BTI is the bonded-term import unit of one geometry core of a molecular-dynamics
node ASIC. Each time step it walks a table of bonded terms (bonds, angles and dihedrals),
reads local member positions from the atom memory, looks remote ones up in a two-way
position cache, requests misses from their home nodes, and hands complete terms to the
bonded-force pipeline. The block is implemented flat on the ASAP7 kit at 900 MHz with nine
SRAM macros.

<img src="doc/images/layout.png" alt="Routed layout" width="480">

The block is **not signed off**. The list of open items is below and in `signoff/pending`.

## Targets and results

Figures are from the full sign-off run `layout_signoff_full` (runs/layout_signoff_full.rst)
unless the row names another run. Paths into and out of the SRAM macros rest on their
typical-only timing views, so slack figures are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 1.111 ns (900 MHz) | setup slack +107 ps func SS, hold slack +0.7 ps (shift SS) | layout_signoff_full |
| Ring clock and scan shift | 10 ns | setup slack +359 ps shift SS | layout_signoff_full |
| Placed cells | about 50,000 (ceiling 100,000) | 57,833 placed, 47,487 synthesized | layout_signoff_full |
| SLVT share | at most 28% of cells | 1.6% (synthesis) | synth_first |
| Outline | 2:1, 50% starting utilization | 250.56 x 125.28 um die, 51.3% | layout_signoff_full |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | layout_signoff_full |
| Static IR drop | 2% per rail | not measured (needs the workload on the final netlist) | layout_signoff_full |
| Resident dihedral interval | at most 4 cycles | 4 | bench on RTL |
| Resident dispatch latency | at most 10 cycles | 10 (four local members), 8 (one) | bench on RTL |
| Remote-miss interval, 400-cycle round trip | 405 / 48 = 8.4 cycles estimated | 10.93 (11.33 with shared atoms) | bench on RTL |
| DRC, LVS, routing | no marker | 0 router violations, DRC and LVS pass | layout_signoff_full |
| Coverage | 90% lines and branches | 100% and 100% | layout_signoff_full |
| Mutants | 85% and 70% | 86.7% and 100% | layout_signoff_full |

## Open items

- The bench fails on the final routed netlist in the gate-level simulation, which also
  stops the power and IR-drop checks that run the workload on it.
- The sustained remote-miss interval is 10.93 cycles at 48 tracker entries, against the
  8.4 that the specification estimates, because fills and parked-term releases hold the
  cache tag port in bursts.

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
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the project's own scripts |
| `make model` | The protocol models (outside CI; installs `rumur`) |

`build/` is where everything is written. Make it a link to a folder outside the checkout
if you want the results to survive a fresh clone.

## Documents

- [Specification](doc/specification.rst) and [interface](doc/interface.rst)
- [Floorplan](doc/floorplan.rst)
- [Protocol models](doc/protocol.rst)
- [Verification](doc/verification.rst)
- [Design review](doc/design_review.rst)
- Run records in [runs/](runs/)
