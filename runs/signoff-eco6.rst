Sign-off on eco-6
=================

``make signoff SIGNOFF_FLAGS=--record`` at commit 78fbee0 ran the whole sign-off command on the
eco-6 layout (the flow of commit 167d885) with three jobs. It finished after 8,645 s, the first whole
run to do so. The command's own process peaked at 16.5 GB, and the machine at about 38 GB of its
47 GB with one layout trial beside it. The verdict:

.. code-block:: text

   SIGNOFF FAIL color_decoder (not signed off): 26 passed; failed: ir, electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 165 of the die's 825 windows; --seed draws others
         note: 108637 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 1 pins over; worst hold49045/Y 0.3483 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst hold49045/Y 0.3483 ns (at most 0.32)
         fail port_buffers: 13 ports meet logic with no buffer or pad between: apb_addr[10], ...
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 4.1364 % (at most 3), 29 mV at g_lane[3].u_lane.u_store.g_macro[0].u_sram.u_macro (14.84, 37.536)

Lock, size, design, structure, placement, grid, macros, routing, crossings, bench, coverage,
mutants, power, parasitics, corners, sdc, constrained, exceptions and goals passed as well. The
record check wrote the run's 21 figures to ``runs/signoff.csv``.

Three faults remain, each with a fix in the flow:

- Port buffers. Detailed placement put a buffer behind 24 inputs, and the timing repair of the clock
  tree stage then removed 13 of them. They are now kept from repair (commit 6ded999).
- Slew. One hold buffer inserted at the route stage drove a long net. The ECO stage now repairs slew
  with a 10% margin after hold and setup (commit ffc24ef).
- IR drop. VDD dropped 2.88% and VSS 4.14%. The VSS drop lies along the west edge over the full
  height, where the line-store macros draw most and the first column of VSS bumps is 47 um in, while
  the first VDD column is 22 um in. The worst drop by 25 um square, in mV, from the west edge
  (left) and the south edge (bottom row):

  .. code-block:: text

        y   x: 0     25     50     75    100    125    150    175    200    225
      200      21.6  17.7   19.0   11.0   7.1    8.9   10.5   10.3   10.9   14.7
      100      23.2  16.7   17.8   12.2   7.9    7.3    7.2    7.4    9.9   13.2
       25      29.0  21.7   18.1   18.6  15.4   13.6   13.9   14.1   12.5   15.6
        0      27.4  24.1   23.0   21.5  19.9   17.3   16.9   13.0   13.5   15.7

  The current crosses to the bumps on the M8 and M9 straps, so their pitch is halved to 5.12 um
  (commit 29f0c36).

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-6, sign-off
   * - Setup slack, worst of modes and corners
     - +21.8 ps
   * - Hold slack, worst of modes and corners
     - +5.6 ps
   * - Power over the workload window (TT)
     - 325.4 mW, SRAMs at their estimates
   * - Static drop, VDD / VSS
     - 2.88% / 4.14%
   * - Synthesized cells
     - 150,076
   * - Die area
     - 80,151 um2

Not checked by this run: DRC outside the 165 windows that the command drew, and devices in LVS,
since the kit has no LVS deck and the command traces metal and vias to the cells' pins. Power and IR
drop rest on the SRAM powers of the specification, which are estimates, and timing through the SRAMs
on their typical views.

Checks of the fixes
-------------------

Eco-7 (commit 29f0c36) carries the three fixes, and eco-8 (commit 9a36d06) adds port buffers in the
ECO stage. The sign-off command ran the checks that they touch, each with its own output folder:

.. code-block:: text

   eco-7, --only ir,electrical,slack,clocks
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 3 ports meet logic with no buffer or pad between: apb_ready, desc_ready, rst_n
   PASS  slack        42 of 42 items passed
   ir, VDD: 2.20 % (15.4 mV), against 2.88 % on eco-6
   ir, VSS: not reached; the run was stopped after 90 minutes, in its timing audits

   eco-8, --only electrical,slack,clocks
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   clocks: stopped unfinished

   eco-8, --only ir
   ERROR ir           1 of 2 items passed
         error drop/VSS: power.sources: ['M9', 52.88, 42.0] lies on no wire of VSS
   ir, VDD: 2.20 % (15.4 mV)

The VSS feed points in signoff/power_sources.toml were those written from eco-6's straps, which eco-7
moved. They are now written from eco-8's DEF (288 VDD and 234 VSS points, against 180 and 144), but
the VSS drop has not been judged with them.

The slew fault is gone on eco-7, and eco-8 passes the electrical check whole. Of the port buffers, the two handshake outputs are gated by the
reset after their register, and rst_n reaches the asynchronous reset of its synchronizer; the
criterion of detailed placement, which looked only at inputs that reach gates, missed them. Eco-8
buffers them in the ECO stage, after its repairs.
