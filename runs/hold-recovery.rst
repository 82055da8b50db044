Hold cells, port buffers and the ECO's clock balance, eco-15 to eco-20
=====================================================================

Release 1.0 (eco-14) carries 15,170 hold cells, a tenth of its 150,076 synthesized cells. They were
counted by the path that they sit on (``make hold-cells``):

.. code-block:: text

   hold cells: 15170
      8701  scan-in pin
      2882  register D
      1908  from input port, register D
       751  macro input
       657  output port
       154  other gate
        99  other gate, scan-in pin
        18  from input port, scan-in pin

The clock tree stage repaired hold at placement estimates with a 5 ps margin (6,419 cells), the route
stage at global-route estimates with 5 ps (5,250), and the ECO stage at the extracted wires with 3 ps
(3,481, for 12 ends that missed outright).

Correlation with sign-off
-------------------------

The sign-off command's slack check on eco-14 (``--only slack``, 1,130 s) lists the hold slack of every
end in every mode and corner. The same 103,471 ends were timed in a session set up as the ECO stage's
(both corners, the layout program's extraction, the test pins free), and each end's slack there was
compared with its worst over sign-off's modes and corners:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Slack in the ECO stage's session
     - Ends
     - Sign-off minus the ECO stage's session
   * - under 10 ps
     - 63
     - -0.58 to +8.21 ps, median -0.20 ps, all worst at ``func`` FF
   * - 10 to 15 ps
     - 1,232
     - -2.37 ps at worst, -1.47 ps at the 1st percentile
   * - 100 ps and more
     - 18,281
     - -11.91 ps at worst, -7.91 ps at the 1st percentile

Near zero the two agree within 0.6 ps, so the ECO stage now repairs every end under 1 ps, in the
corner where it fails (the repair times both corners and every mode's paths at once). The cells that
the earlier stages add at estimated wires were measured on a first routing of eco-15 (with the port
buffers kept from sizing): the 10,107 hold cells of the clock tree and route stages still had a median
of 29 ps of hold slack at their outputs (10th percentile 20 ps), so most of them served nothing once
the design was routed. The clock tree
and route stages now repair no hold, and the ECO stage repairs it once, from the extracted wires.

Attempts
--------

Eco-15 kept the earlier stages' repairs and tried two ways of taking their cells out in the ECO
stage, each followed by a routing and extraction round before the final repair:

- Removing a cell where its path keeps 2 ps without it at both corners (its delay taken from the
  corner's arrivals, cells joined by their nets sharing one budget) removed 6,624 of 10,550 cells.
  After routing, 33 ends missed (worst -10.8 ps) and the repair put 5,705 cells back: 9,631 in all.
- Removing every hold cell and repairing from the extracted design gave 8,408 cells (scan-in 4,544,
  register D 3,308, macro input 525, other 31). Sign-off's slack and electrical checks passed on it,
  setup +5.1 ps and hold +5.3 ps.

Eco-16 adds no hold cell before the ECO stage and orders the scan chains by their cost in hold (see
below): 6,547 cells (register D 4,652, scan-in 990, macro input 629, other 276). Sign-off's slack and
electrical checks passed, setup +31.8 ps and hold +5.6 ps. The skew check failed:

.. code-block:: text

   clk, ss: 49614 sinks, arrival 353.3 to 413.8 ps, skew 60.5 ps (limit 60)
   clk port registers, ss: 1602, arrival 375.2 to 408.6 ps, spread 33.3 ps (limit 30)
   clk port registers, ff: 1602, arrival 243.4 to 278.7 ps, spread 35.2 ps (limit 30)

The ECO stage had placed the port registers within 29 ps by its own arrivals. The layout program's
extraction and OpenROAD's disagree on the tree: over all 49,648 sinks of eco-16, OpenROAD's arrival is
9.7 ps lower on average, with a standard deviation of 2.1 ps and a range of 17 ps. With OpenROAD's
SPEF read into the layout program, the two timers agree within 0.2 ps, so the difference lies in the
extraction. Over the sample and line data registers (``smp_data`` and the ingress ``pin_data``),
sign-off's arrivals spread over 32.1 ps and the skew check's over 31.8 ps, where the ECO stage had
27.4 ps.

Eco-17 extracts the routed design in OpenROAD before the ECO stage (``flow/extract.tcl``), and the
ECO stage makes its clock decisions on that extraction. It also delays every cluster more than 50 ps
behind the latest sink. SS passed (skew 55.7 ps, spread 29.0 ps), but the spread at FF was 34.4 ps:
the tree's cells scale by 0.616 to 0.685 from SS to FF, and the ingress registers arrived 27.9 ps
ahead of the latest at SS but 34.4 ps at FF. The delay stage added 16.4 to 22.9 ps at SS and 10.1 to
14.5 ps at FF.

Eco-18 weighs both corners: a cluster more than 29 ps early at either corner gets the stage if that
leaves it no later than the latest at both. The skew check passed:

.. code-block:: text

   clk, ss: 49614 sinks, arrival 358.1 to 413.8 ps, skew 55.7 ps (limit 60)
   clk port registers, ss: 1602, arrival 379.5 to 408.6 ps, spread 29.0 ps (limit 30)
   clk, ff: 49614 sinks, arrival 228.6 to 278.7 ps, skew 50.1 ps (limit 60)
   clk port registers, ff: 1602, arrival 249.9 to 278.7 ps, spread 28.7 ps (limit 30)

The flow of commit 48fd9ed rebuilt eco-18 byte for byte in the main build folder and in a clean
clone of the repository (ECO DEF md5 935c73d50bd5649939f9e03fb7451db6). Sign-off's slack,
electrical, placement and power checks passed on eco-18 (``--only``, 2,311 s), with
setup +30.3 ps at SS in ``func`` and hold +3.8 ps at FF, where the ECO stage had +4.1 ps:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 61 s
   PASS  electrical   13 of 13 items passed, 2299 s
   PASS  slack        42 of 42 items passed, 2305 s
   PASS  power        4 of 4 items passed, 2311 s

Two more ``--only`` runs on eco-18 passed the structure, equivalence, RTL, routing, LVS, crossing and
gate-level simulation checks (the port buffers and the new chain order change the netlist). The
routing check gives 2,626,900 um of wire, against 2,573,970 um on eco-14 in ``runs/signoff.csv``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  rtl          6 of 6 items passed, 837 s
   PASS  routing      6 of 6 items passed, 2419 s
   PASS  lvs          7 of 7 items passed, 461 s
   PASS  crossings    7 of 7 items passed, 498 s
   PASS  gatesim      24 of 24 items passed, 1456 s

The clocks, DRC, IR, antenna and mutant checks were not run to the end on eco-18, and no whole run
of the command has been made on it.

Two changes were tried on top of eco-18 and dropped:

- Eco-19 locked the port buffers after their first legalization, to keep them at their pins (the
  longest port net on eco-18 is 42.3 um, on the east edge, where about 1,050 buffers share 322 um of
  edge). It ended with setup -38.3 ps at the flow on the output ``smp_data[806]`` and a
  port-register spread of 31.0 ps at SS. The path was not traced; the locked buffers taking the
  places beside the pins from the egress output registers is the likely cause.
- Eco-20 added ``repair_timing -recover_power 100 -setup_margin 10`` to the ECO stage, to give back
  the leakage of the SLVT cells that the earlier repairs had added. Its report shows no cell changed.

Before and after
----------------

Eco-14 was rebuilt from commit 17960b2 on the same machine (ECO DEF md5 cc52a13f..., the release's), and
every figure of both layouts below was measured the same way on this machine: cells and SLVT share by
``scripts/slvt_share.py`` (macros added), area and wire length from the ECO stage's own reports, power
by ``make idle-power`` (TT, the bench's idle and workload windows, leakage from the idle run).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - eco-14 (release 1.0)
     - eco-18
     - Change
   * - Hold cells
     - 15,170
     - 6,441
     - -8,729
   * - Cells, without fill, decap and taps
     - 188,587
     - 182,063
     - -6,524
   * - Cell area, utilization
     - 55,991 um2, 72%
     - 55,665 um2, 72%
     - -326 um2
   * - SLVT share
     - 16.23%
     - 20.45%
     - +4.2 points
   * - Standard-cell leakage, idle run
     - 0.769 mW
     - 0.910 mW
     - +18%
   * - Standard-cell power, workload
     - 139.916 mW
     - 144.149 mW
     - +3.0%
   * - Standard-cell power, idle
     - 2.029 mW
     - 2.083 mW
     - +2.7%
   * - Idle ratio
     - 1.45%
     - 1.44%
     -
   * - Wire length, routed
     - 2,573,974 um
     - 2,626,851 um
     - +2.1%
   * - Scan chain wire
     - 165 mm
     - 220 mm
     - +33%
   * - Longest port net, north / east / south / west
     - 55.1 / 200.6 / 395.2 / 90.5 um
     - 24.8 / 42.3 / 22.9 / 22.7 um
     -
   * - Core skew, SS / FF
     - 53.1 / 46.5 ps
     - 55.7 / 50.1 ps
     -
   * - Port-register spread, SS / FF
     - 29.6 / 29.5 ps
     - 29.0 / 28.7 ps
     -

The hold cells fell to 6,441, above the aim of 4,000. Three attempts (removing the earlier stages'
spare cells by their slack, removing all of them and repairing from the extraction, and repairing
only once with the chains ordered by hold cost) brought them down in steps; what remains is mostly
on register-to-register paths (4,482 behind a D pin) and macro inputs (672), where the skew between
clusters and the 5% derates on their unshared clock paths exceed the launch flop's clock-to-output.
These paths are fixed by the RTL and the tree, not by the chain order. Cell area fell by only
326 um2: the 1,685 port buffers and larger cells from the setup repairs take back part of it. The
setup repairs also left more cells in SLVT (18,865 synthesized cells against 14,530 on eco-14, and
6,886 repair buffers against 5,914), which raises leakage by 18%. The workload power rose by
4.2 mW: 1.6 mW in the registers, 2.0 mW in the logic (the port buffers sit on 1,536 line and
sample data bits) and 0.6 mW in the tree. This run does not separate the causes further.

.. image:: layout-eco18.png
   :alt: routed layout of eco-18, made by make picture

Scan chain order
----------------

A shift path between two flops on one leaf buffer shares the whole clock path, so the 5% derates
cancel and the flop's clock-to-output meets hold. Between clusters, the derates act on the part of
the two clock paths that they do not share, about 10% of it, on top of the skew. The chains are now
walked cluster by cluster, the next cluster being the nearest one with every ps of this cost over
5 ps counted as 20 um of chain wire. An order by arrival alone (the next cluster the nearest of
those within 5 ps of the latest one left) was tried first on eco-15, and a depth-first order of the
tree took four times the chain wire (539 mm) and was dropped before routing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Chain order
     - Chain wire
     - Scan-in hold cells
     - Layout
   * - by cluster, nearest first (eco-14)
     - 165 mm
     - 8,818
     - eco-14
   * - by arrival window
     - 185 mm
     - 4,544
     - eco-15
   * - by link cost
     - 225 mm
     - 990
     - eco-16

Port buffers
------------

Every input but the two clocks now drives one buffer at its pin, and every output is driven by one,
so the top sees one known cell pin at each port. The nets between pins and buffers are kept from the
repairs, so hold cells go behind the buffers. The output-port hold cells (657 on eco-14) are gone,
and so is the long port wire that the timing view lumped as pin capacitance on five scan inputs.

On eco-18 the view check (``make check-views``) compares 3,362 port slacks in each view. The misses
of the APB control inputs at SS setup and of the five scan inputs are gone; what remains is
``apb_wdata[0]`` in every view and ``apb_addr[11:4]`` at hold in the ``shift`` views:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - View
     - Outside the bound
     - Largest difference
   * - ``func`` SS
     - 1 (10 on eco-14)
     - 17.2 ps, ``apb_wdata[0]`` hold
   * - ``func`` FF
     - 2 (9 on eco-14)
     - 8.7 ps, ``apb_wdata[0]`` hold
   * - ``shift`` SS
     - 9 (19 on eco-14)
     - 17.5 ps, ``apb_wdata[0]`` hold
   * - ``shift`` FF
     - 10 (17 on eco-14)
     - 9.0 ps, ``apb_addr[10]`` hold

