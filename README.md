# color_decoder

`color_decoder` is the plane-mask multisample color decoder of one render backend of a desktop GPU.
It takes a tile descriptor from the render-backend front end and the tile's compressed line from the
cache crossbar, and sends the 64 decoded samples of each 4x2-pixel tile to blend, at one tile every two
cycles with four decode lanes. The block is implemented on ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C) with
24 SRAM macros, as one flat level of 150,100 synthesized cells.

![placed layout](runs/layout.png)

**The design is not signed off.** The flow reaches a routed, DRC-clean database with a GDS, and the RTL
is frozen, but no whole run of the sign-off command has finished: the one started on this layout was
stopped by the kernel's out-of-memory killer after 55 minutes, and several targets miss. Every miss
is listed in `signoff/pending`.

## Targets and results

Runs are those of [runs/](runs/README.rst). Eco-3 is the layout of commit 48d5f1a, on which the
sign-off command ran. Eco-4 is the layout of commit 1bf21a3, which `make` builds now, with the clock
tree changes of 300f61e; it has been through the project's own checks but not through the sign-off
command. The RTL has not changed since 7047735.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup and hold, `func` and `shift`, SS, TT and FF | 0 or more | met, 42 of 42 slack items | sign-off slack, eco-3 | met |
| Core clock skew | 60 ps or less | 54.7 ps SS, 34.8 ps FF (eco-3: 84.4, 48.4) | `scripts/clock_skew.tcl`, eco-4 | met on eco-4 |
| Port-register spread | 30 ps or less | 27.5 ps SS, 15.9 ps FF (eco-3: 50.4, 31.8) | `scripts/clock_skew.tcl`, eco-4 | met on eco-4 |
| Idle standard-cell power | 15% of sustained or less | 2.78% (3.35 of 120.3 mW, TT) | `scripts/idle_power.tcl`, eco-3 | met |
| SLVT share | 35% of cells or less | 14.7% (eco-3: 18.6%) | `scripts/slvt_share.py`, eco-4 | met |
| Static IR drop, each rail | 3% or less | not measured | sign-off ir did not run | open |
| Reserved M6 and M7 tracks | no block shape | 0 shapes | rule report, eco-4 | met |
| Clock trunks on M6 and M7 | all trunk wire | 0 pieces off (eco-3: 2) | rule report, eco-4 | met on eco-4 |
| Padding | one site beside every listed cell | 0 misses | rule report, eco-4 | met |
| Samples a cycle, LANES = 4 | 31.9 or more | 31.948 | bench `workload` | met |
| First pixel latency | 14 cycles or less | 13 | bench `latency` | met |
| Scan shift, 16 chains | every chain | 16 of 16 | `scripts/scan_shift.py`, eco-3 | met |
| No unknown control output after reset | none | none, RTL and a routed netlist | four-state reset run, before eco-3 | met |
| Equivalence of the final netlist | proved | proved to the synthesized netlist and the RTL | sign-off equiv and rtl, eco-3 | met |
| Port buffers | one at each port | 21 inputs without | sign-off electrical, eco-3 | open |
| Cells | about 80,000 | 150,100 | synthesis, synth-2 | missed |

## What is closed and what is open

Closed: the specification and reference model, the RTL (frozen, see below), the self-checking bench
with twelve runs that all pass (coverage 100% of lines and 99.7% of branches; mutants 30 of 30 and 19
of 20 in control logic), the layout flow from synthesis to a routed ECO database with no router
violations, the GDS, scan with 16 chains, the constraints of both modes (the sign-off command's early
check passes sdc, constrained and exceptions on the placed eco-4 design), and the equivalence of the
final netlist to the RTL.

Open, each with its figure in `signoff/pending`:

- No whole sign-off run has finished. The run on eco-3 passed lock, size, design, structure,
  placement, grid, crossings, bench and coverage, and was then killed for lack of memory. Separate
  runs on the same layout then passed equiv, rtl, slack, corners and parasitics, and failed the port
  buffers of the electrical check. Gate simulation, power, IR drop, DRC, LVS and the routing check
  have not been judged.
- The cell count is 150,100 against the planned 80,000, because the storage that the full rate needs
  (three 1,024-bit line buffers and four 1,024-bit rows a lane) is about twice the plan's estimate.
  This size is also what exhausts the machine's memory at sign-off. The planned remedy is to harden
  the lane as its own partition, so that the top and the lane are signed off apart.
- Eco-4, which closes skew, port-register spread and the trunk rule, has not been through the sign-off
  command, and the port buffers that the electrical check asks for are not in the flow yet.

- The equivalence program's target (`tools/eqcheck.mk`, not yet included by the Makefile or CI) gives
  no answer on the final netlist within its 900 s budget: the 5,262 clock-gate copies that the tree
  builder makes are never paired. Without the copies it proves the netlist equal in about 70 s, but
  the clock-tree stage then misses setup by 11.6 ps. The sign-off command's equiv and rtl checks,
  which pass on eco-3, stand in.

RTL freeze: the RTL is frozen at commit 7047735, with 150,100 cells and 47,741 um2 of cell and macro
area after synthesis. At 62% utilization and an aspect of 1.3 the core is 244.51 x 317.79 um and the
die 248.832 x 322.110 um (80,150 um2). Later RTL changes need a reason from a report, a review or a
failing test.


## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with units, pipeline, memories, clocks and floorplan
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and resets, as the testbench sees them
- [doc/integration.rst](doc/integration.rst): integration notes for the GPU top level
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [runs/](runs/README.rst): the table of runs and a record of each run that decided something
- [tools/README.rst](tools/README.rst): the synthesis, layout, simulation and equivalence programs and which step each runs

## Building

`make` builds the layout from synthesis to the ECO stage and the GDS in `build/color_decoder/`.
`make signoff` adds the bump feed points, the sign-off command and the project's own checks
(`make checks`: scan shift, four-state reset, clock skew, SLVT share, idle power and the rule report).
A stage is redone when the content of its inputs changes.

## Test command

```
make ci
```

`.ci/run` calls it. It runs the flow at full size through detailed routing and the ECO stage, fails on
negative slack, router markers or unrouted nets that `signoff/pending` does not list, runs the
floorplan and scan check and the sign-off command's early check on the placed design, and then the
command's lock, design, bench, coverage and mutant checks.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD, Yosys, Verilator, KLayout and
Python 3, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the synthesis, layout,
simulation and equivalence programs named in [tools/README.rst](tools/README.rst).
