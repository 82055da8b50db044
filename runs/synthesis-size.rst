First synthesis and the number of lanes
=======================================

The first synthesis of the full RTL (commit ebf9313, ``LANES`` = 4, SS Liberty with three
thresholds, registers kept for the sign-off RTL check) gave:

.. code-block:: text

   132711 cells, 43379 of them registers, area 45105.8; the clock of 741 ps is missed by 36 ps
   1369 clock gates for 41373 bits
   16 fakeram_256x64, 8 fakeram_256x128 (22,472 um2 of macros)

The plan expected about 80,000 cells and 34,000 flip-flops, with the lane to be hardened as its own
partition if ``LANES`` = 4 came out above 100,000 cells. It did. ``LANES`` stays at 4, since the
throughput goal of 31.9 samples a cycle needs four lanes, and the lane partition is left for a
later change.

Most of the excess is storage that the specification needs at the full rate: each lane holds two
tile buffers and a working copy of its line (3 x 1,024 flops), a row buffer of two tile slots
(4 x 1,024 flops and a 4:1 read select) and the row-0 slots for the above prediction (1,024 flops).
A trial synthesis of the units alone gave about 35,000 cells a lane and 15,700 for the egress.

Later RTL changes (working copy of the line, port reset copies, sign marks, registered store-read
flag) brought the count to 150,100 cells and 49,648 registers at commit d40476b (synth-2). The
outline follows from that run at 62% utilization and an aspect of 1.3:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells (with taps)
     - 25,725 um2
   * - Macros
     - 22,472 um2
   * - Core
     - 244.51 x 317.79 um
   * - Die
     - 248.832 x 322.110 um

At this size the sign-off command runs close to the memory of the machine (about 110,000 cells
fit in one level), which is the main reason to harden the lane.
