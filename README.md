# color_decoder

`color_decoder` is the plane-mask multisample color decoder of one render backend of a desktop GPU.
It takes a tile descriptor from the render-backend front end and the tile's compressed line from the
cache crossbar, and sends the 64 decoded samples of each 4x2-pixel tile to blend, at one tile every two
cycles with four decode lanes. The block is implemented on ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C) with
24 SRAM macros, as one flat level of 150,076 synthesized cells.

![routed layout, eco-14: macros, units by colour and the clk trunks](runs/layout.png)

## Releases

| Release | Commit | `make signoff` | Layout | Main figures |
| --- | --- | --- | --- | --- |
| 1.0 | 330cc08 | SIGNOFF PASS on 28 checks; every project check passed but the timing part of the view check | eco-14 | setup +4.6 ps SS, hold +7.1 ps FF, skew 53.1 / 46.5 ps, port spread 29.6 / 29.5 ps, 15,170 hold cells |
| 1.1 | not released | not yet run | eco-18, from the flow of commit 48fd9ed | from sign-off's `--only` checks and the project's checks: setup +30.3 ps SS, hold +3.8 ps FF, skew 55.7 / 50.1 ps, port spread 29.0 / 28.7 ps, 6,441 hold cells |

**Release 1.0 is commit 330cc08.** `make signoff` from a clean checkout of that commit, into an empty
build folder, rebuilt eco-14 (the layout of the flow since commit 9f88f47) and the sign-off command gave
**SIGNOFF PASS** on all 28 of its checks (run record "Release 1.0"). Every check of the project
passed in the same run (scan shift, four-state reset, skew and spread at SS and FF, SLVT share, idle
ratio and the rule report) but the timing part of the hand-off view check, which stands in
`signoff/pending`, so `make signoff` ended with a failure status.

**Release 1.1 is in preparation and not signed off.** Its flow takes the hold cells from 15,170 to
6,441, puts a buffer at every port and adds timing views of the `shift` mode (run record "Hold cells,
port buffers and the ECO's clock balance"). The RTL is unchanged. On its layout, eco-18, the sign-off
command's placement, slack, electrical, power, structure, equivalence, RTL, routing, LVS, crossing and
gate-level simulation checks passed (`--only`),
and `make checks` passed all but the timing part of the view check (scan shift, four-state reset,
skew and spread at SS and FF, SLVT share, idle power and the rule report). The release run, one `make signoff` from a
clean checkout, has not been made, so the targets table below is still release 1.0's.

## Targets and results

Runs are those of [runs/](runs/README.rst). Every figure below comes from the release run, `make signoff`
on commit 330cc08 (run record "Release 1.0"): the sign-off figures from the command (in
`runs/signoff.csv`, equal to those of the first whole run on eco-14) and the project's own from
`make checks` in the same run. The `LANES` = 2 rate and the time of `make eqcheck` come from those
targets run afterwards in the release run's checkout and build folder. The RTL has not changed since
7047735.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup and hold, `func` and `shift`, SS, TT and FF | 0 or more | 42 of 42 items; `func` SS setup +4.6 ps, hold +7.1 ps (FF) | sign-off slack, eco-14 | met |
| Core clock skew | 60 ps or less | 53.1 ps SS, 46.5 ps FF | `scripts/clock_skew.tcl`, eco-14 | met |
| Port-register spread | 30 ps or less at SS and FF | 29.6 ps SS, 29.5 ps FF | `scripts/clock_skew.tcl`, eco-14 | met |
| Idle standard-cell power | 15% of sustained or less | 1.45% (2.03 of 139.92 mW, TT) | `scripts/idle_power.tcl`, eco-14 | met |
| SLVT share | 35% of cells or less | 16.2% | `scripts/slvt_share.py`, eco-14 | met |
| Static IR drop, each rail | 3% or less | VDD 1.58%, VSS 1.88% | sign-off ir, eco-14 | met |
| Reserved M6 and M7 tracks | no block shape | 0 shapes | rule report, eco-14 | met |
| Clock trunks on M6 and M7 | all trunk wire | 0 pieces off | rule report, eco-14 | met |
| Padding | one site beside every listed cell | 0 misses | rule report, eco-14 | met |
| Slew, capacitance, port buffers | Liberty limits, a buffer at every port | 13 of 13 items | sign-off electrical, eco-14 | met |
| DRC | no class beyond a stock block's | none, in the default draw of 165 of 825 windows and in a second draw (`--seed 7`), 279 windows together | sign-off drc, eco-14 | met |
| LVS | pins and ports on their nets | 7 of 7 | sign-off lvs, eco-14 | met |
| Samples a cycle, LANES = 4 | 31.9 or more | 31.948 | bench `workload`, sign-off goals, eco-14 | met |
| Samples a cycle, LANES = 2 | 15.95 or more | 16.003 | `bench-lanes2` | met |
| First pixel latency | 14 cycles or less | 13 | bench `latency` | met |
| Scan shift, 16 chains | every chain | 16 of 16 | `scripts/scan_shift.py`, eco-14 | met |
| No unknown control output after reset | none | none, RTL and the eco-14 netlist | four-state reset run | met |
| Equivalence of the final netlist | proved | sign-off equiv and rtl, eco-14; `make eqcheck` in 75 s | | met |
| Die area | 80,160 um2 or less | 80,151 um2 | sign-off goals, eco-14 | met |
| Cells | 150,100 planned, 160,000 at most | 150,076 synthesized, 188,587 after layout | synthesis, sign-off size | met |

## What is closed and what is open

Closed: the specification and reference model, the RTL (frozen, see below), the self-checking bench
(twelve sign-off runs, three directed runs and a build at `LANES` = 2), the layout flow from synthesis
through the ECO stage to GDS, scan with 16 chains, the constraints of both modes, equivalence of the
final netlist, sign-off of eco-14, the hand-off views with the integration notes, and release 1.0.

Open:

- The release run of 1.1. Eco-18 has passed eleven of the sign-off command's checks run with `--only`
  and the project's checks but the view check's timing part, not yet a whole `make signoff`.
- Hold cells: 6,441 on eco-18, above the aim of 4,000. Three attempts brought them down from 15,170;
  what remains sits mostly on register-to-register paths (4,482) and macro inputs (672), where the
  skew between clusters and the 5% derates on their unshared clock paths exceed the clock-to-output
  of the launching flop (run record "Hold cells, port buffers and the ECO's clock balance").
- Leakage and power went up on eco-18: standard-cell leakage by 18% and workload power by 3.0%, from
  more SLVT cells after the setup repairs (20.45% against 16.23%) and from the 1,685 port buffers. A
  power recovery step in the ECO stage changed no cell.
- The timing part of the view check. On eco-18 the `func` views miss its bound on 1 port slack at SS
  and 2 at FF (`apb_wdata[0]`), and the `shift` views on 9 at SS and 10 at FF (`apb_addr[11:4]` at
  hold and `apb_wdata[0]`). The port buffers removed the misses of the APB control inputs and the scan
  inputs. The rest come from how the layout program times and models the block (run record "Hand-off
  views").

Since the first whole run on eco-6, the fixes were: the skew check now times the routed tree with
its extracted wires (it had timed every wire as zero, run record "Skew, port-register spread and hold
buffers"), the scan chains are reordered by clock cluster after the tree, the ECO stage delays the
early clusters of port registers and routes again any trunk net that leaves M6 and M7, and the bumps
sit on a 51.84 um grid that a 103.68 um placement grid keeps aligned for every instance (run record
"Bump grid and IR drop"). For release 1.1: hold is repaired once, in the ECO stage, from the extracted
wires, the chains follow the hold cost of each link, every port has its buffer, and the ECO stage
balances the tree on OpenROAD's extraction at both corners.

Weak points that stand, though no target of the specification is missed:

- Margins are thin on release 1.0: setup +4.6 ps at SS (an input to a clock-gate enable),
  port-register spread 29.6 and 29.5 ps against 30 ps. On eco-18 setup is +30.3 ps and hold +3.8 ps,
  the spread 29.0 and 28.7 ps.
- The mutant with `scan_en` stuck at 0 in the clock gates' test enable survives in the sign-off
  command's mutant run, which uses only the twelve bench runs; the project's `scan_enable` run
  catches it.
- DRC is sampled on 165 of 825 windows, LVS traces metal only (the kit has no LVS deck), and power,
  IR drop and the SRAM paths rest on the SRAMs' estimated powers and typical views.
- The IR result holds at the one bump alignment that the 103.68 um placement grid keeps.
- On `apb_wdata[0]` the timing views are up to 17.5 ps pessimistic at hold: the port net drives two
  inputs of one cell, and the layout program's timer shortens the delay of inputs that switch
  together, where the block's timing does not. The `shift` views read `apb_addr[11:4]` up to 16.6 ps
  pessimistic at hold, where both timers agree on the block's paths and the `func` views agree with
  the block; the cause lies in how the view is written and was not found.

RTL freeze: the RTL is frozen at commit 7047735, with 150,100 cells and 47,741 um2 of cell and macro
area after synthesis. At 62% utilization and an aspect of 1.3 the core is 244.51 x 317.79 um and the
die 248.832 x 322.110 um (80,151 um2), which the floorplan keeps. Later RTL changes need a reason from
a report, a review or a failing test.

## Building

`make` builds the layout from synthesis to the ECO stage, the GDS and the layout picture in
`build/color_decoder/`. Between the route and ECO stages OpenROAD extracts the routed design, and
the ECO stage balances the clock tree on that extraction. A stage is redone when the content of its inputs changes. `make signoff`
adds the bump feed points, runs the sign-off command with three jobs (`SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`), and then the project's own checks (`make checks`: scan shift, four-state
reset, clock skew, SLVT share, idle power and the rule report), all of which run even when one fails.

`make handoff` builds the views for the GPU top level from the final layout into
`build/color_decoder/handoff`: GDS, abstract LEF, SS and FF timing views of each mode (`func` and
`shift`), netlist, SPEF, the SDC of each mode and the rule report. `make check-views` (part of `make
checks`) compares the abstract with the netlist, the layout and the reserved tracks, and each timing
view with the routed block's own timing in its mode (see [doc/integration.rst](doc/integration.rst)).
`make hold-cells` counts the hold cells by the path that they sit on, and `make port-nets` gives the
longest routed port net at each edge.

`make -f tb/bench.mk bench` runs the bench's twelve runs of `design.json` on the RTL, as many as the
sign-off command takes. `bench-directed` runs three more in the same build: `scan_enable` (every root
clock gate open with `scan_en` or `test_mode` alone), `status_collision` and `snapshot_collision`
(a W1C, and a `TILES` and an `ERRORS` snapshot, in the very cycle of the hardware's set or increment).
They see inside the RTL through probes that only this build compiles (`BENCH_PROBES`). `bench-lanes2`
builds the bench at `LANES` = 2 in `build/bench_lanes2` and runs the sustained workload against a goal
of half the four-lane rate.

## Test command

```
make ci
```

`.ci/run` calls it. It runs the flow at full size through detailed routing and the ECO stage, fails on
negative slack, router markers or unrouted nets that `signoff/pending` does not list, runs the
floorplan and scan check, the sign-off command's early check on the placed design and the
equivalence check of the ECO netlist against the RTL, the three directed bench runs and the
`LANES` = 2 build, and then the command's lock, design, bench,
coverage, mutant, grid and macro checks (the last two on the ECO stage's DEF).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with units, pipeline, memories, clocks and floorplan
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and resets, as the testbench sees them
- [doc/integration.rst](doc/integration.rst): integration notes for the GPU top level
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [runs/](runs/README.rst): the table of runs and a record of each run that decided something
- [tools/README.rst](tools/README.rst): the synthesis, layout, simulation and equivalence programs and which step each runs

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD, Yosys, Verilator, KLayout and
Python 3, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the synthesis, layout,
simulation and equivalence programs named in [tools/README.rst](tools/README.rst).
