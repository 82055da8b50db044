Integration notes
=================

The GPU has 32 instances of ``color_decoder``, one in each render backend. Each instance is the same
hardened block, placed on the chip's grid in one orientation, fed by its own bumps and clocked from
the chip's core and APB clocks.

Views
-----

``make handoff`` builds every view from the final layout into ``build/color_decoder/handoff``, with a
``manifest.sha256`` of the files. ``make check-views`` checks the abstract and the four timing views
against the netlist, the layout and the block's own timing (see Checks of the views).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``color_decoder.gds``
     - The layout with the kit's cells merged, the file that sign-off checks
   * - ``color_decoder.lef``
     - Abstract: size, signal pins on M4 and M5, supply pins on M9, obstructions from the block's own
       shapes on M1 to M9 with every reserved M6 and M7 track left open
   * - ``color_decoder_ss.lib``, ``color_decoder_ff.lib``
     - Timing views of ``func`` at SS (0.63 V, 100 C) and FF, from the routed design and its extraction
   * - ``color_decoder_shift_ss.lib``, ``color_decoder_shift_ff.lib``
     - Timing views of ``shift`` at SS and FF, written in the same way from that mode's constraints
   * - ``color_decoder.v``
     - Netlist of the final layout without fill, decap and tap cells
   * - ``color_decoder.spef``
     - Parasitics of the final layout, from the kit's extraction rules, for every corner
   * - ``color_decoder_func.sdc``, ``color_decoder_shift.sdc``
     - Constraints of each mode as the timer resolves them on the final layout
   * - ``color_decoder_rules.txt``
     - Rule report of the routed database: reserved tracks, trunk layers and padding

Each timing view is a library of its own name (``color_decoder_ss``, ``color_decoder_shift_ss`` and so
on) with the cell ``color_decoder``. The chip's timing of a mode must read only that mode's views.

The views come from vt-3, the layout of release 1.3, which the release run of commit cc31c2d
rebuilt from a clean checkout and passed (see the README). Every figure below is of vt-3. Every input but the two clocks drives one
buffer at its pin and every output is driven by one, so each port of the views is one cell pin. The
SPEF is the one that the ECO stage extracts from its final database. The threshold stage after it
changes only cell thresholds, whose outlines and pins are the same, so the SPEF holds for the final
netlist. The kit's extraction rules have one set of values, so the same SPEF serves SS and FF.

Placement
---------

The block must be placed in orientation R0 on a grid of 103.68 um in x and y, measured from the
chip's origin to the block's origin. The grid is three times 34.56 um, the least common multiple of
every grid that the block's layout follows: the 27 nm fin pitch, the 270 nm row height, the 54 nm gate
pitch, the 36 nm M1 to M3, 48 nm M4 and M5, 64 nm M6 and M7 and 80 nm M8 and M9 track pitches, and
the 256 nm period of the reserved M6 and M7 tracks. It is also twice the bump pitch, so every
instance meets the package's bumps at the alignment for which its IR drop was analysed (see Power). A
coarser multiple of 6.912 um would align fins, gates and M4 to M7, but it leaves the M8 and M9 supply
pins and the row grid off their tracks. Mirrored or rotated copies would move the reserved tracks and
the pins off the chip's grid and are not allowed, so the abstract declares no symmetry.

The outline is 248.832 x 322.110 um.

Pins
----

Signal pins are 24 nm wide, 240 nm deep from the edge, on tracks of their layer and off the reserved
tracks.

.. list-table::
   :header-rows: 1
   :widths: 12 10 60 18

   * - Edge
     - Layer
     - Ports
     - Pins
   * - West
     - M4
     - ``line_valid``, ``line_ready``, ``line_data``, ``line_last``
     - 515
   * - East
     - M4
     - ``smp_valid``, ``smp_ready``, ``smp_data``, ``smp_pixel_valid``, ``smp_last``, ``smp_tag``
     - 1,047
   * - North
     - M5
     - ``clk`` (at the centre), ``rst_n``, ``desc_*``, and ``pclk``, ``presetn`` and ``apb_*`` over the
       west half
     - 151
   * - South
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 34

Buses run in bit order, bit 0 at the south end of the west and east edges and at the west end of the
north and south edges.

Reserved tracks
---------------

Every fourth M6 and M7 track of the kit's track grid, counted from the origin, is reserved for the
chip's global routing: M6 runs horizontally with reserved tracks at y = 0.016 + 0.256 k um, and M7
vertically with reserved tracks at x = 0.016 + 0.256 k um. The block draws nothing within 48 nm of a
reserved track's centre (half a wire width and the spacing), so chip wires may cross the block on
those tracks. The abstract's M6 and M7 obstructions are the block's own shapes, grown and merged by
the layout program, and then cut back to that distance from every reserved track.

Power
-----

The supply pins are the block's M9 straps, 1.56 um wide on a 5.12 um pitch for each rail, each VSS
strap 2.56 um west of a VDD strap. The package must feed each rail through bumps on a grid of
51.84 um, each bump a pad of 16 um over the straps, with the VSS grid moved by 25.92 um in x and y
from the VDD grid. The chip's bump grid must hold a VDD bump at (7.776, 5.535) um from the origin of
the placement grid, so that each instance has VDD bumps at (7.776 + 51.84 i, 5.535 + 51.84 j) um and
VSS bumps at (33.696 + 51.84 i, 31.455 + 51.84 j) um from its own origin. The block's static drop was
analysed with exactly these feed points and the SRAMs taken at 3 mW (256x64) and 5 mW (256x128), and
read 1.66% on VDD and 1.87% on VSS in the release run. It holds for no other alignment. The drop of
the chip's own grid adds to the block's, so the chip's grid may drop at most 1.34% on VDD and 1.13%
on VSS at the block's supply pins, to keep the sum within 3%. The chip draws nothing on M9 over the block other than the bumps' connections, since the
abstract blocks M9 between the straps.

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

The insertion delay from the clock pins to the block's registers, from the timing views at a rising
edge of zero slew (the views give it as ``min_clock_tree_path`` and ``max_clock_tree_path`` tables
over the input slew), with the mean register arrival from the same sessions, on vt-3. The ``shift``
views give the same figures.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Early (min)
     - Late (max)
     - Mean arrival
   * - ``clk``
     - SS
     - 310.3 ps
     - 364.9 ps
     - 336.1 ps
   * - ``clk``
     - FF
     - 208.2 ps
     - 252.0 ps
     - 228.5 ps
   * - ``pclk``
     - SS
     - 64.5 ps
     - 68.5 ps
     - 66.5 ps
   * - ``pclk``
     - FF
     - 45.0 ps
     - 47.9 ps
     - 46.5 ps

Early and late include the 5% derate of the block's timing. The chip's tree must deliver ``clk`` to
every instance's pin with its own skew budgeted against these figures, since the block's ports were
closed against the block's own mean arrival (see Port timing).

After a core reset the cache crossbar must discard every line, whole or partly sent, that belongs to a
descriptor accepted before the reset. The front end must send the tiles of each column in order from a
top-row tile, and send unneeded tiles with a zero pixel mask (see the interface page, Descriptor).

Port timing
-----------

The block was closed with these external delays in ``func``, counted from the mean clock arrival at
the block's registers: line returns 370 ps in and out, descriptors and samples 300 ps, APB 5 ns. In
``shift`` every port has 3 ns. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output sees
5 fF. The mean arrival lies 336.1 ps after the ``clk`` pin at SS and 228.5 ps at FF (vt-3), so a neighbour
launching at its own register clock must deliver a line return within 370 ps of that point. The
delivered SDC of each mode states the budgets against a register of the block whose arrival is
nearest the mean (``-reference_pin``), which holds only in flat timing with the block's netlist and
SPEF.

The timing views hold every port's setup and hold arcs and clock-to-output arcs, measured from the
clock pin, for use in the chip's timing with an ideal or propagated clock at that pin:

- The check arcs (setup and hold) already hold the block's 5% derate. The delay arcs
  (clock-to-output and the clock tree paths) are nominal, and take the chip's derate like any cell.
- The views were written with the clock ports undriven, so no driver delay counts into an arc.
- The resets are bounded in the block by one period of their clock from the port
  (``set_max_delay -ignore_clock_latency``), which a view cannot hold. The chip must meet that bound
  in its own constraints.
- The SRAM delays come from the kit's typical-only macro views with a 10% derate at both corners. Arcs
  through an SRAM are estimates.

Checks of the views
-------------------

``make check-views`` (also part of ``make checks``) compares:

- the abstract's pins with the netlist's ports (name and direction), with the planned edge of each
  port, and with the layout's pin shapes, and the supply pins with M9;
- every shape of the abstract on M6 and M7 with the reserved tracks, and the obstructions with a
  blockage of the whole layer;
- in each mode at SS and at FF, the setup and hold slack of every port in the routed block (OpenROAD,
  the final DEF and SPEF, the corner alone) with the same figure in a stand-in top that holds only the
  block, read as its abstract and that mode's timing view, under the mode's constraints with the
  budgets counted from the clock ports. The two must agree within 0.5 ps or 1% of the view's arc for
  that port (the check's margin at an input, the clock-to-output delay at an output). The clock ports,
  which carry every path of their domain, and the resets are left out. A port with no path in either
  session, such as ``scan_en`` and ``test_mode`` where the mode holds them, is not compared, and a
  path on one side only is a miss.

The routed block is timed with run-time copies of the kit's SEQ models in which the clock gates'
falling ``CLK`` to ``GCLK`` arc under ``ENA + !ENA * SE`` has no condition, because with ``SE`` at 1
OpenROAD's timer otherwise drops the gates' only rising arc and leaves every register behind a gate
untimed. Both sessions read the mode's constraints unchanged, so in ``shift`` every clock gate is
open, the scan flops take ``SI`` and the reset bypass is selected.

On vt-3 the abstract passes, and the timing views give:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - View
     - Port slacks compared
     - No path in either session
     - Outside the bound
     - Largest difference
   * - ``func`` SS
     - 3,362
     - 124
     - 1
     - 15.2 ps
   * - ``func`` FF
     - 3,362
     - 124
     - 1
     - 7.5 ps
   * - ``shift`` SS
     - 3,362
     - 124
     - 1
     - 15.2 ps
   * - ``shift`` FF
     - 3,362
     - 124
     - 1
     - 7.5 ps

The port slack outside the bound:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Port
     - Difference
     - Cause
   * - ``apb_addr[3]``, hold, both modes
     - 15.2 ps at SS and 7.5 ps at FF, the view pessimistic
     - The port net drives two inputs of one ``AO32x1`` (A2 and A3). On such a cell the layout
       program's timer, and so the view, shortens the delay for inputs that switch together, which
       the block's timing does not do (traced on ``apb_wdata[0]`` of an earlier layout, whose net
       drives two inputs of an ``AO332x1``; on vt-3 the arcs of ``apb_addr[3]`` were not compared).

The chip's timing of these ports must allow for the differences above.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Shift mode holds ``scan_en`` and
``test_mode`` at 1 with both clocks at 100 MHz, and must be entered with the core idle. A reset of both
domains must follow before functional use. Chains 0 to 14 hold the core's flops, 3,305 or 3,306 each,
and chain 15 the 57 flops of the ``pclk`` domain. ``SDFHx1`` has only an inverting output, and the
chain order follows the layout, so which chains invert is a property of the layout handed over. On
vt-3, chains 0, 7 and 15 give their input inverted at ``scan_out`` and the others give it unchanged.
