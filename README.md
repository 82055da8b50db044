# color_decoder

`color_decoder` is the plane-mask multisample color decoder of one render backend of a desktop GPU.
It takes a tile descriptor from the render-backend front end and the tile's compressed line from the
cache crossbar, and sends the 64 decoded samples of each 4x2-pixel tile to blend, at one tile every two
cycles with four decode lanes. The block is implemented on ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C) with
24 SRAM macros, as one flat level of 150,298 synthesized cells.

![routed layout, vt-3 (release 1.3): macros, units by colour and the clk trunks](runs/layout-vt3.png)

## Releases

| Release | Commit | `make signoff` | Layout | Main figures |
| --- | --- | --- | --- | --- |
| 1.0 | 330cc08 | SIGNOFF PASS on 28 checks; every project check passed but the timing part of the view check | eco-14 | setup +4.6 ps SS, hold +7.1 ps FF, skew 53.1 / 46.5 ps, port spread 29.6 / 29.5 ps, 15,170 hold cells |
| 1.1 | f7d1f7e | SIGNOFF PASS on 27 checks, the lock check passing alone on the same commit; every project check passed but the timing part of the view check | eco-18 | setup +30.3 ps SS, hold +3.8 ps FF, skew 55.7 / 50.1 ps, port spread 29.0 / 28.7 ps, 6,441 hold cells, leakage 0.910 mW |
| 1.2 | d8b6093 | SIGNOFF PASS on 28 checks, the lock check included; the project's checks passed but the port-register spread at FF and the timing part of the view check | vt-2 | setup +10.3 ps SS, hold +4.5 ps FF, skew 49.5 / 39.0 ps, port spread 27.3 / 32.1 ps, 7,230 hold cells, SLVT 6.04%, idle 1.37% |
| 1.3 | cc31c2d | SIGNOFF PASS on 28 checks, the lock check included; every project check passed but the timing part of the view check | vt-3 | setup +11.0 ps SS, hold +4.5 ps FF, skew 49.5 / 39.0 ps, port spread 27.3 / 28.8 ps, 7,230 hold cells, SLVT 6.04%, idle 1.37% |

**Release 1.3 is commit cc31c2d.** It adds the balance stage, which balances the port clusters of
`clk` a second time after the ECO's routing, on the skew check's extraction and by the threshold of
their clock drivers (run record "Port-register balance after the ECO's routing"). `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of that commit, beside the locked limits and into an
empty build folder, built vt-3 and the sign-off command gave **SIGNOFF PASS** on 28 checks (run
record "Release 1.3"). Of the project's own checks, the scan shift, the four-state reset, the clock
skew and port-register spread at SS and FF, the SLVT share, the idle ratio, the rule report and the
abstract passed. The timing part of the view check failed, as in every release, on one port in each
view, and stands in `signoff/pending`, so `make signoff` ended with a failure status and the design
is not signed off in full. Every target of the requirements and of the plan is met on vt-3. The commits after cc31c2d change only documents,
run records and the list of pending items, so `make` on this commit builds vt-3.

## Targets and results

Runs are those of [runs/](runs/README.rst). Every figure below comes from the release run, `make signoff`
on commit cc31c2d (run record "Release 1.3"), on layout vt-3: the sign-off figures from the command
(in `runs/signoff.csv`) and the project's own from `make checks` in the same run. The `LANES` = 2 rate
and the time of `make eqcheck` come from those targets run afterwards in the release run's checkout
and build folder.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup and hold, `func` and `shift`, SS, TT and FF | 0 or more | 42 of 42 items; `func` SS setup +11.0 ps, hold +4.5 ps (FF) | sign-off slack, vt-3 | met |
| Core clock skew | 60 ps or less | 49.5 ps SS, 39.0 ps FF | `scripts/clock_skew.tcl`, vt-3 | met |
| Port-register spread | 30 ps or less at SS and FF | 27.3 ps SS, 28.8 ps FF | `scripts/clock_skew.tcl`, vt-3 | met |
| Port registers, sign-off rule | within 37.0 ps of the mean | 22.7 ps (FF) | sign-off clocks, vt-3 | met |
| Idle standard-cell power | 15% of sustained or less | 1.37% (1.88 of 136.67 mW, TT) | `scripts/idle_power.tcl`, vt-3 | met |
| SLVT share | 35% of cells or less | 6.04% | `scripts/slvt_share.py`, vt-3 | met |
| Static IR drop, each rail | 3% or less | VDD 1.66%, VSS 1.87% | sign-off ir, vt-3 | met |
| Reserved M6 and M7 tracks | no block shape | 0 shapes | rule report, vt-3 | met |
| Clock trunks on M6 and M7 | all trunk wire | 0 pieces off | rule report, vt-3 | met |
| Padding | one site beside every listed cell | 0 misses | rule report, vt-3 | met |
| Slew, capacitance, port buffers | Liberty limits, a buffer at every port | 13 of 13 items | sign-off electrical, vt-3 | met |
| DRC | no class beyond a stock block's | none, in the default draw of 165 of 825 windows | sign-off drc, vt-3 | met |
| LVS | pins and ports on their nets | 7 of 7 | sign-off lvs, vt-3 | met |
| Samples a cycle, LANES = 4 | 31.9 or more | 31.948 | bench `workload`, sign-off goals | met |
| Samples a cycle, LANES = 2 | 15.95 or more | 16.003 | `bench-lanes2` | met |
| First pixel latency | 14 cycles or less | 13 | bench `latency` | met |
| Scan shift, 16 chains | every chain | 16 of 16 | `scripts/scan_shift.py`, vt-3 | met |
| No unknown control output after reset | none | none, RTL and the vt-3 netlist | four-state reset run | met |
| Equivalence of the final netlist | proved | sign-off equiv and rtl, vt-3; `make eqcheck` of the vt-3 netlist in 74 s | | met |
| Die area | 80,160 um2 or less | 80,151 um2 | sign-off goals, vt-3 | met |
| Cells | 150,100 planned, 160,000 at most | 150,298 synthesized, 183,433 after layout | synthesis, sign-off size | met |
| Timing views against the block | 0.5 ps or 1% of the arc | 1 port in each of the four views (`apb_addr[3]` hold) | `make check-views`, vt-3 | missed |

## What is closed and what is open

Closed: the specification and reference model, the RTL (frozen, see below), the self-checking bench
(twelve sign-off runs, five directed runs and a build at `LANES` = 2), the layout flow from synthesis
through the ECO, balance and threshold stages to GDS, scan with 16 chains, the constraints of both modes,
equivalence of the final netlist, the hand-off views of both modes with the integration notes, and
releases 1.0 to 1.3. Release 1.3 passed the sign-off command and meets every target of the
requirements and of the plan.

Open:

- The timing part of the view check: on vt-3 each of the four views misses its bound on one port
  slack, `apb_addr[3]` at hold (15.2 ps at SS, 7.5 ps at FF, the view pessimistic). Its port net
  drives two inputs of one cell, which the layout program's timer treats as switching together
  (tool notes, section "Timing views").
- Hold cells: 7,230 on vt-3 (4,656 on register inputs, 1,908 on scan inputs, 524 on macro inputs;
  `make hold-cells` on the release run's layout), against 6,441 on eco-18 and the aim of 4,000, after
  three attempts (run record "Hold cells, port buffers and the ECO's clock balance").

Weak points that stand, though no target of the specification is missed:

- Setup is +11.0 ps at SS on release 1.3, against +30.3 ps on release 1.1, because the threshold
  stage gives back leakage down to 20 ps of slack at the layout program's timer and the new placement
  left the ECO stage with +5.5 ps. Hold is +4.5 ps at FF.
- Two mutants survive the sign-off command's mutant run, which uses only the twelve bench runs:
  `scan_en` stuck at 0 in the clock gates' test enable, which the project's `scan_enable` run
  catches, and the core reset term stuck at 1 in the enable of root clock gate `g_gate[5]`, which
  then never closes. No bench run watches that gate close, so nothing catches it.
- DRC is sampled on 165 of 825 windows (one draw), LVS traces metal only (the kit has no LVS deck),
  and power, IR drop and the SRAM paths rest on the SRAMs' estimated powers and typical views.
- The IR result holds at the one bump alignment that the 103.68 um placement grid keeps.
- After an APB reset the handshake's rest state relies on `clk` being much faster than `pclk` (about
  13.5 times), and a `STATUS` W1C that meets a reset may take effect and still end with an error or
  be abandoned (design review, findings H3 to H5).

RTL freeze: the RTL was frozen at commit 7047735, with 150,100 cells and 47,741 um2 of cell and macro
area after synthesis. At 62% utilization and an aspect of 1.3 the core is 244.51 x 317.79 um and the
die 248.832 x 322.110 um (80,151 um2), which the floorplan keeps. It has changed since only at commit
8aada33, which mends the register handshake after a reset (five flops, 150,298 cells in the sign-off
count), so the RTL stands frozen at 8aada33. Later RTL changes need a reason from a report, a review
or a failing test. No ECO script or patch belongs to one layout: the ECO, balance and threshold
stages are part of the flow and run on every layout.

## Building

`make` builds the layout from synthesis through the ECO, balance and threshold stages, the GDS and
the layout picture in `build/color_decoder/`. Between the route and ECO stages OpenROAD extracts the
routed design, and the ECO stage balances the clock tree on that extraction. The balance stage
extracts the ECO's layout in the same way and moves the clock drivers of early port clusters to a
slower threshold. It and the threshold stage change only cell thresholds, so the ECO's extraction
stays that of the final layout. A stage is redone when the content of its inputs changes. `make signoff`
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
sign-off command takes. `bench-directed` runs five more in the same build: `scan_enable` (every root
clock gate open with `scan_en` or `test_mode` alone), `status_collision` and `snapshot_collision`
(a W1C, and a `TILES` and an `ERRORS` snapshot, in the very cycle of the hardware's set or increment),
`apb_release` (core accesses set up in each of the first five cycles after `presetn` rises) and
`answer_reset` (a one-cycle core reset aimed at a read that the core has answered, with the read
value watched up to the load of `apb_rdata`).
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
equivalence check of the ECO netlist against the RTL, the five directed bench runs and the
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
