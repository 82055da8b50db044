# color_decoder

`color_decoder` is the plane-mask multisample color decoder of one render backend of a desktop GPU.
It takes a tile descriptor from the render-backend front end and the tile's compressed line from the
cache crossbar, and sends the 64 decoded samples of each 4x2-pixel tile to blend, at one tile every two
cycles with four decode lanes. The block is implemented on ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C) with
24 SRAM macros, as one flat level of 150,076 synthesized cells.

![routed layout, eco-18 (release 1.1): macros, units by colour and the clk trunks](runs/layout-eco18.png)

## Releases

| Release | Commit | `make signoff` | Layout | Main figures |
| --- | --- | --- | --- | --- |
| 1.0 | 330cc08 | SIGNOFF PASS on 28 checks; every project check passed but the timing part of the view check | eco-14 | setup +4.6 ps SS, hold +7.1 ps FF, skew 53.1 / 46.5 ps, port spread 29.6 / 29.5 ps, 15,170 hold cells |
| 1.1 | f7d1f7e | SIGNOFF PASS on 27 checks, the lock check passing alone on the same commit; every project check passed but the timing part of the view check | eco-18 | setup +30.3 ps SS, hold +3.8 ps FF, skew 55.7 / 50.1 ps, port spread 29.0 / 28.7 ps, 6,441 hold cells, leakage 0.910 mW |

**Release 1.1 is commit f7d1f7e.** `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of
that commit, into an empty build folder, rebuilt eco-18 byte for byte and the sign-off command gave
**SIGNOFF PASS** on 27 checks (run record "Release 1.1"). The checkout stood outside the folder that
holds the locked limits, so the command's lock check found nothing to compare there; run alone on a
checkout of the same commit beside that folder, it passed. Every check of the project passed in the
same run (scan shift, four-state reset, skew and spread at SS and FF, SLVT share, idle ratio and the
rule report) but the timing part of the hand-off view check, which stands in `signoff/pending`, so
`make signoff` ended with a failure status. Against release 1.0 the flow takes the hold cells from
15,170 to 6,441, puts a buffer at every port and adds timing views of the `shift` mode (run record
"Hold cells, port buffers and the ECO's clock balance"). The RTL is unchanged.

**After release 1.1, not signed off.** The flow now ends with a threshold stage after the ECO, which
moves logic cells to LVT or RVT where 20 ps of setup slack remains (run record "Leakage recovery by
threshold swaps"). On eco-18 (vt-1) it takes the idle-run leakage from 0.910 to 0.462 mW, below
release 1.0's 0.769 mW, the workload power from 144.149 to 140.148 mW and the SLVT share from 20.45%
to 5.87%. On vt-1 nine of the sign-off command's checks passed with `--only` (setup +11.8 ps at
SS, hold +3.8 ps at FF), and `make checks` passed as on eco-18. A whole `make signoff`
of it has not been run, so `make` on this commit builds a layout that is not the release's.

## Targets and results

Runs are those of [runs/](runs/README.rst). Every figure below comes from the release run, `make signoff`
on commit f7d1f7e (run record "Release 1.1"): the sign-off figures from the command (in
`runs/signoff.csv`) and the project's own from `make checks` in the same run. The `LANES` = 2 rate
and the time of `make eqcheck` come from those targets run afterwards in the release run's checkout
and build folder. The RTL has not changed since 7047735.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup and hold, `func` and `shift`, SS, TT and FF | 0 or more | 42 of 42 items; `func` SS setup +30.3 ps, hold +3.8 ps (FF) | sign-off slack, eco-18 | met |
| Core clock skew | 60 ps or less | 55.7 ps SS, 50.1 ps FF | `scripts/clock_skew.tcl`, eco-18 | met |
| Port-register spread | 30 ps or less at SS and FF | 29.0 ps SS, 28.7 ps FF | `scripts/clock_skew.tcl`, eco-18 | met |
| Idle standard-cell power | 15% of sustained or less | 1.44% (2.08 of 144.15 mW, TT) | `scripts/idle_power.tcl`, eco-18 | met |
| SLVT share | 35% of cells or less | 20.45% | `scripts/slvt_share.py`, eco-18 | met |
| Static IR drop, each rail | 3% or less | VDD 1.86%, VSS 1.79% | sign-off ir, eco-18 | met |
| Reserved M6 and M7 tracks | no block shape | 0 shapes | rule report, eco-18 | met |
| Clock trunks on M6 and M7 | all trunk wire | 0 pieces off | rule report, eco-18 | met |
| Padding | one site beside every listed cell | 0 misses | rule report, eco-18 | met |
| Slew, capacitance, port buffers | Liberty limits, a buffer at every port | 13 of 13 items | sign-off electrical, eco-18 | met |
| DRC | no class beyond a stock block's | none, in the default draw of 165 of 825 windows | sign-off drc, eco-18 | met |
| LVS | pins and ports on their nets | 7 of 7 | sign-off lvs, eco-18 | met |
| Samples a cycle, LANES = 4 | 31.9 or more | 31.948 | bench `workload`, sign-off goals, eco-18 | met |
| Samples a cycle, LANES = 2 | 15.95 or more | 16.003 | `bench-lanes2` | met |
| First pixel latency | 14 cycles or less | 13 | bench `latency` | met |
| Scan shift, 16 chains | every chain | 16 of 16 | `scripts/scan_shift.py`, eco-18 | met |
| No unknown control output after reset | none | none, RTL and the eco-18 netlist | four-state reset run | met |
| Equivalence of the final netlist | proved | sign-off equiv and rtl, eco-18; `make eqcheck` in 57 s | | met |
| Die area | 80,160 um2 or less | 80,151 um2 | sign-off goals, eco-18 | met |
| Cells | 150,100 planned, 160,000 at most | 150,076 synthesized, 182,063 after layout | synthesis, sign-off size | met |

## What is closed and what is open

Closed: the specification and reference model, the RTL (frozen, see below), the self-checking bench
(twelve sign-off runs, three directed runs and a build at `LANES` = 2), the layout flow from synthesis
through the ECO stage to GDS, scan with 16 chains, the constraints of both modes, equivalence of the
final netlist, the hand-off views of both modes with the integration notes, and releases 1.0 and 1.1.

Open:

- A whole `make signoff` of the flow with the threshold stage (vt-1). On vt-1 the command's slack,
  electrical, placement, structure, LVS, equivalence, gate-level simulation, power and IR checks
  passed with `--only`, and the project's checks passed as on eco-18; routing, DRC and the rest have
  not run on it (run record "Leakage recovery by threshold swaps").
- Hold cells: 6,441 on eco-18, above the aim of 4,000. Three attempts brought them down from 15,170;
  what remains sits mostly on register-to-register paths (4,482) and macro inputs (672), where the
  skew between clusters and the 5% derates on their unshared clock paths exceed the clock-to-output
  of the launching flop (run record "Hold cells, port buffers and the ECO's clock balance").
- Leakage and power of release 1.1: standard-cell leakage 18% and workload power 3.0% above release
  1.0, from more SLVT cells after the setup repairs (20.45% against 16.23%) and from the 1,685 port
  buffers. The threshold stage after the release recovers it on vt-1; the clock network (0.265 mW of
  its 0.462 mW) keeps its thresholds.
- The timing part of the view check. On eco-18 and vt-1 the `func` views miss its bound on 1 port
  slack at SS and 2 at FF (`apb_wdata[0]`), and the `shift` views on 9 at SS and 10 at FF
  (`apb_addr[11:4]` at hold and `apb_wdata[0]`). The port buffers removed the misses of the APB
  control inputs and the scan inputs. The rest come from how the layout program times and models the
  block (tool notes, section "Timing views").

Since the first whole run on eco-6, the fixes were: the skew check now times the routed tree with
its extracted wires (it had timed every wire as zero, run record "Skew, port-register spread and hold
buffers"), the scan chains are reordered by clock cluster after the tree, the ECO stage delays the
early clusters of port registers and routes again any trunk net that leaves M6 and M7, and the bumps
sit on a 51.84 um grid that a 103.68 um placement grid keeps aligned for every instance (run record
"Bump grid and IR drop"). For release 1.1: hold is repaired once, in the ECO stage, from the extracted
wires, the chains follow the hold cost of each link, every port has its buffer, and the ECO stage
balances the tree on OpenROAD's extraction at both corners. After it, the threshold stage.

Weak points that stand, though no target of the specification is missed:

- Port-register spread is 29.0 and 28.7 ps against 30 ps on release 1.1, and hold +3.8 ps at FF.
  On vt-1 setup is +11.8 ps at SS, 7.6 ps below the layout program's own figure after the stage.
- IR drop on VDD rose from 1.58% to 1.86% between the releases; the cause was not traced.
- The mutant with `scan_en` stuck at 0 in the clock gates' test enable survives in the sign-off
  command's mutant run, which uses only the twelve bench runs; the project's `scan_enable` run
  catches it.
- DRC is sampled on 165 of 825 windows (one draw on release 1.1), LVS traces metal only (the kit has
  no LVS deck), and power, IR drop and the SRAM paths rest on the SRAMs' estimated powers and typical
  views.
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

`make` builds the layout from synthesis through the ECO stage and the threshold stage, the GDS and
the layout picture in `build/color_decoder/`. Between the route and ECO stages OpenROAD extracts the
routed design, and the ECO stage balances the clock tree on that extraction. The threshold stage
changes only cell thresholds, so the ECO's extraction stays that of the final layout. A stage is redone when the content of its inputs changes. `make signoff`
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
