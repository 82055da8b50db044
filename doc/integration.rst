Integration notes
=================

The GPU has 32 instances of ``color_decoder``, one in each render backend. The block is delivered as
GDS, an abstract LEF, SS and FF timing models, a netlist, parasitics, the constraints of both modes
and the rule report of the routed database.

Placement
---------

The block must be placed in orientation R0 on a grid of 34.56 um in x and y, measured from the chip's
origin to the block's origin. This is the least common multiple of every grid that the block's
layout follows: the 27 nm fin pitch, the 270 nm row height, the 54 nm gate pitch, the 36 nm M1 to M3,
48 nm M4 and M5, 64 nm M6 and M7 and 80 nm M8 and M9 track pitches, and the 256 nm period of the
reserved M6 and M7 tracks. A coarser multiple of 6.912 um would align fins, gates and M4 to M7, but it
leaves the M8 and M9 supply pins and the row grid off their tracks. Mirrored or rotated copies would
move the reserved tracks and the pins off the chip's grid and are not allowed.

Reserved tracks
---------------

Every fourth M6 and M7 track of the kit's track grid, counted from the origin, is reserved for the
chip's global routing. The block holds routing blockages on them and draws nothing there, so chip
wires may cross the block on those tracks.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Port
     - Requirement
   * - ``clk``
     - 1.35 GHz core clock, entering at the north edge centre
   * - ``pclk``
     - 100 MHz APB clock, asynchronous to ``clk``
   * - ``rst_n``
     - Asserted asynchronously, for at least one ``clk`` cycle; released by the block's own synchronizer
   * - ``presetn``
     - Asserted asynchronously, for at least one ``pclk`` cycle

After a core reset the cache crossbar must discard every line, whole or partly sent, that belongs to a
descriptor accepted before the reset. The front end must send the tiles of each column in order from a
top-row tile, and send unneeded tiles with a zero pixel mask (see the interface page, Descriptor).

Port timing
-----------

The block was closed with these external delays in ``func``, counted from the mean clock arrival at
the block's registers: line returns 370 ps in and out, descriptors and samples 300 ps, APB 5 ns. Every
input is driven by a ``BUFx2_ASAP7_75t_R`` and every output sees 5 fF.

Power
-----

The supply pins are the block's M9 straps. The package must feed each rail through bumps on a 50 um
pitch, the two rails offset by 25 um, each bump a pad of 16 um over the straps. The block's static
drop was analysed with exactly these feed points and the SRAMs taken at 3 mW (256x64) and 5 mW
(256x128). The drop of the chip's own grid adds to the block's, so the chip must keep its share within
the rest of the 3% budget.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Shift mode holds ``scan_en`` and
``test_mode`` at 1 with both clocks at 100 MHz, and must be entered with the core idle. A reset of both
domains must follow before functional use.
