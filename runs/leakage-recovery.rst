Leakage recovery by threshold swaps
===================================

Eco-18 gave back 8,729 hold cells but raised the standard-cell leakage by 18% over eco-14, because
the setup repairs left more cells in SLVT (20.45% of cells against 16.23%). ``repair_timing
-recover_power`` changed no cell (eco-20, run record "Hold cells, port buffers and the ECO's clock
balance"). Most of these SLVT cells do not need their speed: at the start of the new stage, 26,926
of the 37,219 SLVT cells had more than 20 ps of setup slack at SS on every path through them, and
half of them more than 150 ps.

Stage
-----

``flow/vt_recovery.tcl`` runs after the ECO stage on its routed database and its extraction. It
moves each SLVT cell to LVT, and then each LVT cell to RVT, in order of falling setup slack. A swap
stays where every path through the cell keeps 20 ps of setup slack at SS and the cell's output slew
stays under 288 ps (the 10% margin of the ECO's electrical repair on the kit's 320 ps); otherwise
the cell goes back. Registers, the clock network (buffers, inverters and clock gates from the clock
ports to the register pins) and the port buffers keep their thresholds. A cell of one size and
function has the same outline and pins at every threshold in the kit, so placement, routing and
the ECO's extraction stay valid, and only the netlist, the DEF and the GDS change. The margin of
20 ps keeps sign-off's setup slack above release 1.0's +4.6 ps with room to spare: on eco-18
sign-off read the worst path 5.4 ps below the layout program's timer.

.. code-block:: text

   worst slack max 35.7
   worst slack min 4.1
   vt: 6842 clock network cells kept
   vt: cells by threshold before: R 138542 L 19606 SL 37219
   vt: SL to L: 26926 cells above the margin, 26531 swapped
   vt: L to R: 43802 cells above the margin, 32568 swapped
   vt: cells by threshold after: R 171110 L 13569 SL 10688
   worst slack max 19.4
   worst slack min 4.1

The counts include tap cells. No slew, capacitance or fanout limit was broken before or after the
swaps (``report_check_types -violators`` printed nothing). The stage took 14 minutes with eight
threads while a sign-off run shared the machine, nearly all of it in the timer's incremental
updates, one swap at a time.

Results
-------

Vt-1 is this stage on eco-18 (the flow of commit 48fd9ed, ECO DEF md5 935c73d5...). Every figure
was measured the same way as in the run record "Hold cells, port buffers and the ECO's clock
balance": ``make checks`` on the vt-1 layout, and power by ``make idle-power`` with new activity
from the gate-level bench runs on the vt-1 netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - eco-14 (release 1.0)
     - eco-18
     - vt-1
   * - SLVT share
     - 16.23%
     - 20.45%
     - 5.87%
   * - Standard-cell leakage, idle run
     - 0.769 mW
     - 0.910 mW
     - 0.462 mW
   * - Standard-cell power, workload
     - 139.916 mW
     - 144.149 mW
     - 140.148 mW
   * - Standard-cell power, idle
     - 2.029 mW
     - 2.083 mW
     - 1.635 mW
   * - Idle ratio
     - 1.45%
     - 1.44%
     - 1.17%
   * - Setup, layout program at SS
     -
     - +35.7 ps
     - +19.4 ps
   * - Hold, layout program
     -
     - +4.1 ps
     - +4.1 ps
   * - Core skew, SS / FF
     - 53.1 / 46.5 ps
     - 55.7 / 50.1 ps
     - 55.7 / 50.1 ps
   * - Port-register spread, SS / FF
     - 29.6 / 29.5 ps
     - 29.0 / 28.7 ps
     - 29.0 / 28.7 ps

Cells, cell area, wire and hold cells are those of eco-18, since the stage moves and adds nothing.
Leakage fell by 49% against eco-18 and by 40% against release 1.0. What remains is mostly in the
clock network (0.265 mW) and the registers (0.155 mW), which the stage leaves alone; the logic leaks
0.042 mW against 0.489 mW before. The workload power fell by 4.0 mW, to 0.2 mW above release 1.0.
The skew and the spread did not move, since no clock cell changed.

On the vt-1 layout, ``make checks`` passed the scan shift through all 16 chains, the four-state
reset runs on the RTL and the netlist, skew and spread at SS and FF, the SLVT share, the idle power
and the rule report. The timing part of the view check missed on the same ports and by the same
amounts as on eco-18 (``apb_wdata[0]`` in both modes and ``apb_addr[11:4]`` in ``shift``: 1 port
slack at SS and 2 at FF in ``func``, 9 and 10 in ``shift``). ``make eqcheck`` proved the vt-1
netlist equal to the RTL in 53 s.

Sign-off checks on vt-1
-----------------------

The sign-off command ran on the vt-1 layout with ``--only`` and its own output folders, beside the
release 1.1 run: slack and electrical first, then placement, structure, LVS, equivalence, gate-level
simulation, power and IR drop.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2841 s
   PASS  slack        42 of 42 items passed, 2845 s
   PASS  placement    4 of 4 items passed, 73 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  lvs          7 of 7 items passed, 360 s
   PASS  equiv        6 of 6 items passed, 557 s
   PASS  gatesim      24 of 24 items passed, 1382 s
   PASS  power        4 of 4 items passed, 1804 s
   PASS  ir           2 of 2 items passed, 2174 s

Sign-off reads setup +11.8 ps at ``func`` SS (an enable of a root clock gate, from the core reset
synchronizer) and hold +3.8 ps at FF. Setup is thus 7.6 ps below the layout program's +19.4 ps,
more than the 5.4 ps on eco-18, and still above release 1.0's +4.6 ps. IR drop is 1.86% on VDD and 1.75% on VSS
(1.86% and 1.79% on eco-18). Routing, DRC, crossings, clocks, mutants and a whole ``make signoff``
were not run on vt-1.
