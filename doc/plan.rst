Design plan
===========

``color_decoder`` is the plane-mask multisample color decoder of one render backend. It expands
compressed 8x MSAA color tiles into per-sample colors for blend, at one tile every two cycles with
four lanes. The block is closed on ASAP7 at 1.35 GHz (740.7 ps) at the SS corner (0.63 V, 100 C),
with 24 SRAM macros, as one flat level. The ports, formats and registers are specified in the
interface page. This page gives the units, the pipeline, the memories and their schedules, the
clocks, resets and crossings, scan, and the floorplan.

Data flow
---------

A descriptor enters the tile sequencer's ring. Tile n goes to lane n mod ``LANES``. The line
ingress counts lines and steers each beat to its tile's lane, where the line lands in a free tile
buffer or, while both are taken, in the lane's line store. The sequencer starts tiles in descriptor
order, at most one in each even cycle. A started lane decodes one pixel a cycle in raster order
through the residual unpacker, the plane-to-index transpose, the anchor reconstruction and the
sample crossbar, and writes the samples into a row buffer. The sample egress takes rows in
descriptor order, row 0 before row 1, and drives the east pins.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``color_decoder``
     - Top level: instances, reset synchronizers, root clock gates
   * - ``line_ingress``
     - Input register at the west pins, line framing by ``line_last``, line count, beat steering,
       length check, ``line_ready``
   * - ``tile_sequencer``
     - Descriptor ring (64 entries) with line, dispatch and retire pointers, start slot, hold for the
       tile above, input register and ``desc_ready``
   * - ``apb_registers``
     - ``pclk`` domain: APB slave, ``CONTROL``, ``INFO``, the request and acknowledge handshake
   * - ``core_registers``
     - ``clk`` domain side of the handshake: ``STATUS``, ``TILES``, ``ERRORS``, the core's copy of
       ``CONTROL``, the configured flag
   * - ``decode_lane``
     - One lane: tile buffers, line store, pixel pipeline, row buffer
   * - ``line_store``
     - Four ``sram_256x64`` used as one 256-bit wide FIFO of 64 lines
   * - ``residual_unpacker``
     - Per pixel: bit offset, window extraction, field split and sign extension
   * - ``plane_transpose``
     - Per pixel: eight 3-bit fragment pointers from the three planes
   * - ``anchor_reconstruction``
     - Predictor select and 32 8-bit adds, looping every cycle; stored-row reads and writes
   * - ``sample_crossbar``
     - Eight 8:1 selects of 32-bit slot colors
   * - ``anchor_store``
     - Eight ``sram_256x128`` in four banks shared by the lanes, column valid bits, bank ports
   * - ``sample_egress``
     - Two-level row merge, skid buffer, output registers at the east pins
   * - ``sram_256x64``, ``sram_256x128``
     - Wrappers of ``fakeram_256x64`` and ``fakeram_256x128``
   * - ``clock_gate``
     - Wrapper of the kit's integrated clock gate, with a test enable
   * - ``bit_synchronizer``, ``reset_synchronizer``
     - Two-flop synchronizers

Lane
----

Tile buffers
~~~~~~~~~~~~

Each lane has two tile buffers of 1,024 bits, used in turn, and a working register of the same size.
A tile copies its line from its buffer into the working register when it starts, so the buffer is free
for the next line at once. Without the copy, mixed one- and two-beat traffic ran at 25 to 30 samples a
cycle, because a buffer stayed taken until its tile's last pixel.

The ingress chooses at a line's first beat whether the line goes straight into a free tile buffer
(the line store is empty and a buffer is free) or into the line store. The store's oldest line moves
into a buffer as soon as one is free, 256 bits a cycle, and a one-beat line moves in two rows. The
store port is single, and its reads go before writes. A stored beat writes its lower 256 bits from the
pin register and its upper 256 bits from a hold register in the next cycle, and a skid register behind
the pins keeps a beat that must wait for the port. ``line_ready`` may therefore drop at or between a line's beats
while a line store is busy writing an earlier beat or moving an earlier line out. The ingress sees each lane's store-read flag through a
register of its own beside the ingress, loaded from the flag's next state.

The ring holds at most 64 descriptors, so a lane holds at most 64 / ``LANES`` lines besides its
buffers, and the store (64 lines) never fills. Each store line keeps its beat count and length flag
beside it.

Pixel pipeline
~~~~~~~~~~~~~~

The sequencer decides a start in cycle S - 2 and registers it in S - 1. The tile's header is decoded
in S - 1, and pixel p of the tile then passes the stages below. Every stage moves one pixel a cycle and
none stalls once the tile has started, which keeps the anchor store schedule.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Cycle
     - Stage
     - Work
   * - S + p
     - U1
     - Each slot's 32 residual bits taken straight from the residual field at its own running offset
       (o_p + W x s, stepped by W x n_p from pixel to pixel)
   * - S + p + 1
     - U2
     - Channel split by the four widths, sign extension (each channel's sign bit found through a
       one-hot mark set once a tile), zero for slots at or past n_p and for a tile whose residuals are
       unused; fragment pointers; effective predictor, with the base or above operand selected and
       registered
   * - S + p + 2
     - A
     - 2:1 select of the left operand or the registered one, and 32 8-bit adds; the result register
       feeds back as the left operand
   * - S + p + 3
     - X
     - Crossbar into the row buffer

The anchor stage is the one loop that cannot be pipelined: the left prediction of pixel p is the
result of pixel p - 1 from the previous cycle. Residuals and the choice between base and above are
registered ahead of it, so the loop holds only a 2:1 select of 256 bits and an 8-bit add. A 256-bit
window of the residual field followed by a split in the second stage, as first drawn, missed the
clock by about 250 ps in that stage.

The lane keeps the decoded slots of row 0 (four pixels) for the above prediction of row 1, and the
stored row of the column, read from the anchor store, for row 0.

Row buffer
~~~~~~~~~~

The row buffer has two tile slots, each with a row 0 and a row 1 register of 1,024 bits. A tile
starts only when its lane has a free tile slot, so the crossbar never waits for the egress. The
egress frees a row when it takes it. With one slot a lane could not start the next tile until the
egress had taken both rows of the previous one, which would cut the rate by a third.

Tile sequencer
--------------

The ring holds 64 descriptors with three pointers: line (the next descriptor whose line will arrive),
dispatch (the next tile to start) and retire (the next tile to leave). Tile n may start in cycle S
when all of these hold:

- S is even, and tile n - 1 has started (starts are in descriptor order, one per even cycle at most);
- the tile's line is complete in one of its lane's tile buffers;
- the lane's previous tile started at S - 8 or earlier, and the lane has a free tile slot;
- no tile of the same column started in cycles S - 8 to S - 1.

The last rule keeps a tile's stored-row reads after the writes of the tile above it (see below).

Anchor store
------------

Bank x (0 to 3) holds pixel x of the stored bottom row of every column: two ``sram_256x128`` side by
side, 256 bits a word, addressed by the column. A valid bit for each column, cleared by the core
reset, is set when a tile of that column starts and looked up at the start of the next one. Setting it
at the last write and sampling it two cycles after the start, as first planned, came too late for
pixel 0's predictor, which is chosen in S + 1. The two are equivalent, because the tile below starts
at least ten cycles later, after every write of the tile above, and a core reset clears every bit and
every tile in flight.

Bank x is read only in even cycles and written only in odd cycles. A tile started in cycle S reads
and writes at fixed offsets from S. The lane's results pass a register in the store before the write.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Bank
     - Read (even)
     - Write (odd)
     - Data
   * - 0
     - S
     - S + 9
     - Pixel 4
   * - 1
     - S
     - S + 9
     - Pixel 5
   * - 2
     - S + 2
     - S + 11
     - Pixel 6
   * - 3
     - S + 2
     - S + 11
     - Pixel 7

These are the cycles in which the macro samples its address. Tiles start in distinct even cycles, so
two tiles never access one bank in the same cycle. The read of pixel x arrives registered in the lane
in time for the anchor stage of pixel x at S + x + 2. The tile below a tile started at S starts at
S' >= S + 10, by the sequencer's column rule, so it reads banks 0 and 1 at S + 10 or later, after
their write at S + 9, and banks 2 and 3 at S + 12 or later, after their write at S + 11.

Sample egress
-------------

The egress takes tile n's rows from lane n mod ``LANES``, row 0 first. Lanes 0 and 1 merge at 2:1 in
the north half of the east strip and lanes 2 and 3 in the south half, each into a register, and the
two halves merge at 2:1 into the skid buffer and the output registers beside the pins. About 1,024
wires cross any cut of the strip.

Latency
-------

For a tile that finds its lane idle, counted from the edge at which its last line beat is taken:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 1
     - The beat moves from the pin register into the lane's tile buffer
   * - 1 or 2
     - The sequencer decides the start (S - 2, an even cycle), as the beat lands
   * - S
     - U1 of pixel 0
   * - S + 6
     - X of pixel 3; row 0 complete
   * - S + 7
     - First merge level
   * - S + 8
     - Second merge level into the output register; ``smp_valid`` high at S + 9

``smp_valid`` rises 12 or 13 cycles after the last beat, by the phase of the start, within the 14 that
the specification allows. The bench measures 13 in its ``latency`` run.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 26 26

   * - Clock
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 740.7 ps
     - 10 ns
     - 3% of the period
     - 8 ps
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 3% of the period
     - 8 ps

In ``shift`` every port has a tester budget of 3 ns in and out. In ``func`` the scan ports are timed
like the adjacent descriptor and sample ports, with 300 ps. ``scan_en`` and ``test_mode`` are held by
case analysis in both modes.

Each reset is asserted asynchronously and released through a ``reset_synchronizer`` of its domain.
Only the synchronizer flops have an asynchronous clear. The rest of the logic uses the synchronized
reset synchronously, since no ASAP7 scan flop has an asynchronous reset. ``test_mode`` replaces each
synchronized reset by its pin. Each of ``desc_ready``, ``line_ready``, ``smp_valid`` and ``apb_ready``
is its output register ANDed with a copy of its domain's reset: a flop beside the synchronizer,
cleared asynchronously by the reset pin and loaded from the synchronized reset. None of these ports is
high at an edge at which its reset is asserted. The copy releases one edge after the logic's reset,
whose clear already holds the output register low, and it keeps the port paths short, since the
synchronized reset itself fans out to about 50,000 flops.

The two domains talk through one four-phase handshake. The ``pclk`` side holds a command (write
``CONTROL``, clear ``STATUS`` bits, or read a register) and raises ``request``. The core
synchronizes ``request`` in a ``bit_synchronizer``, acts once on its rise, captures the read
value, and raises ``acknowledge``, which follows the synchronized request. The ``pclk`` side
synchronizes ``acknowledge``, takes the read value, drops ``request`` and waits for
``acknowledge`` to fall. Command and read value are held stable while they cross, so they are
qualified by the synchronized handshake and need no synchronizer.

A core reset clears ``acknowledge`` and the request synchronizer while ``request`` may still be high.
To avoid acting a second time on a request that it answered before the reset, the core answers no
request after a reset until it has sampled ``request`` low, and until then it reports itself in reset
to the ``pclk`` side. A request that was up across the reset is therefore never acted on again, and
``read_value`` keeps the value captured before the reset until a new request. The ``pclk`` side,
seeing the core in reset while it waits, drops ``request`` and ends an access with ``apb_slverr``. An
access whose acknowledge it sampled before the reset completes normally with the value captured
before it. A ``CONTROL`` command that was crossing when the reset came is not taken, and the ``pclk``
side sends ``CONTROL`` again because ``configured`` is low. The handshake stays live after a reset of
either domain, of any length and in any phase.

Three levels cross besides the handshake, each in a ``bit_synchronizer``. The outputs of a domain's
synchronizers are used from the second edge after that domain's reset, when they hold real samples.
Until then the ``pclk`` side holds an access that needs the core and keeps the handshake at rest, and
the core answers no request.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Level
     - Direction
     - Use
   * - ``core_in_reset``
     - clk to pclk
     - Register ``in_reset`` of ``core_registers``, set by the core reset and cleared once the core,
       its synchronizer holding real samples, samples ``request`` low. While the ``pclk`` side sees it
       high, accesses that need the core end with ``apb_slverr`` and no command is sent.
   * - ``configured``
     - clk to pclk
     - Cleared by the core reset, set when the core takes a ``CONTROL`` command. While it is low and
       the core is out of reset, the ``pclk`` side sends ``CONTROL``. Being a level, it cannot be
       missed, however short the core reset.
   * - ``refresh_pending``
     - pclk to clk
     - Set by the APB reset, cleared when the core acknowledges the ``CONTROL`` command that follows
       it. ``desc_ready`` is low while it is high.

Clock gating
------------

There are seven root clock gates: one for each lane, one for the anchor store, one for the ingress
and one for the egress. The placer puts each beside the unit that it clocks, and the tree builder
neither moves nor copies them. Each closes when its unit has no work, and is open while the core
reset is asserted (so that the units behind it see reset), while ``CONTROL.gate_off`` is set, and
through its test enable while ``scan_en`` or ``test_mode`` is 1 (``test_enable = scan_en ||
test_mode`` at the top). Synthesis adds enable gates on the wide registers (tile
buffers, row buffers, the ring). With no descriptor pending only the sequencer, the APB side and the
trunk up to the root gates toggle.

The port registers (ingress, egress, the descriptor register and the APB registers) must arrive
within 30 ps of each other at SS and FF, and every register of the core clock within 60 ps. The tree
builder balances every register of the core clock together, to 30 ps on placement estimates. Routing
then moves the branches apart, and leaves some clusters of port registers up to 35 ps ahead of the
latest ones at SS. The routed design is therefore extracted in OpenROAD, as the skew check and
sign-off extract it, and the ECO stage reads the clock arrivals from that extraction at SS and FF. It
puts a buffer in front of the driver of every cluster whose port registers arrive more than 29 ps
ahead of the latest at either corner, where that leaves the cluster no later than the latest at both,
and of every cluster more than 50 ps behind the latest register at SS. The buffer drives the one input
pin beside it and adds 16 to 23 ps at SS and 10 to 15 ps at FF. The new stub nets are trunk nets and
route on M6 and M7.

The ECO stage's hold cells and routing move the clusters again, and its fast-corner arrivals are
estimated in a session that holds both corners. The balance stage after it therefore extracts the
ECO's DEF as the skew check does and times each cluster of port registers with its clock driver at
SLVT, LVT and RVT, one corner a session. A slower threshold delays a cluster by about 7 ps (LVT) or
19 ps (RVT) at SS and 2.6 or 6.5 ps at FF. Each cluster that starts more than the window before the
latest one at either corner gets the first threshold that brings it inside at both, ends no later
than the latest, and keeps 20 ps of setup slack at SS and 3 ps of hold slack. The window is the
narrowest, in steps of 0.5 ps up to 30 ps, that every cluster fits. A threshold swap keeps outlines,
pins and wires, so the ECO's extraction stays that of the final layout.

Hold is repaired once, in the ECO stage, from the extracted wires, at every end under 1 ps in the
corner where it fails. Repairs before routing, at estimated wires, added cells of which most were
not needed once the design was routed.

Scan
----

Scan flops replace the flops after the floorplan, and 16 chains are stitched by location after
global placement. Once the clock tree is built, each chain keeps its flops and its last flop and is
reordered cluster by cluster, its flops by nearest neighbour, so that most shift paths start and end
on one leaf buffer. Without this, four of five shift paths crossed two clusters, and the skew between
them made 16,600 hold buffers at the tree stage. The next cluster is the nearest one, with every ps
of the link's hold cost over 5 ps counted as 20 um of chain wire. The cost is the capture clock's late
arrival less the launch clock's early one, less the derates on the clock path that the two clusters
share, at FF. The ``pclk`` domain has its own chain, the core chains are balanced, and no chain
ends on a synchronizer's first stage. The reset synchronizer flops are not scanned. In shift mode
``scan_en`` and ``test_mode`` are 1 and every clock gate is open through its test enable.

Floorplan
---------

The outline is a rectangle 1.3 times as tall as wide, sized from the synthesized netlist at 62%
utilization (standard-cell and macro area over the core area), and frozen at that size. Line returns enter on the west edge,
samples leave on the east edge, and descriptors and APB sit on the north edge. Each lane is a
horizontal band with its four line-store macros as two mirrored pairs near the west edge, behind the
ingress registers at the pins. The anchor store takes the north and south ends of the middle column,
and the anchor reconstruction and crossbars of all lanes fill the space between them. The egress
strip runs along the east edge.

The RTL is frozen at the synthesis of 150,100 cells and 47,741 um2 of cell and macro area (22,472 um2
of it in the 24 macros). At 62% utilization and an aspect of 1.3 this gives a core of 244.51 x
317.79 um inside a die of 248.832 x 322.110 um. A later RTL change needs a reason from a report, a
review or a failing test.

Every macro faces its pins (west edge, M4) into a channel of at least 8 um shared by a mirrored pair,
and the channel holds the hold buffers of the SRAM inputs. Pins sit on M4 on the west and east edges
and on M5 on the north and south edges. Every input but the two clocks drives one buffer placed at
its pin, and every output is driven by one, so that the top sees one cell pin at each port. Signals
route on M1 to M7 and power on M8 and M9.

The top plan reserves every fourth M6 and M7 track of the kit's track grid, counted from the die
origin. These carry routing blockages that nothing of the block overlaps, and the top must place the
block on the grid given in the integration notes. Clock trunks (the nets from the root through the
gates to each cluster driver) route on M6 and M7 only. Every flip-flop, clock gate and cell of five
or more signal pins gets one site of placement padding on each side.

Power grid and bumps
--------------------

The cells' M1 and M2 rails join vertical M5 stripes of 0.12 um on a 5.12 um pitch for each rail. The
supply mesh is on M8 (horizontal) and M9 (vertical), straps of 1.56 um at 1.0 um spacing on a 5.12 um
pitch for each rail, with via arrays between them at every crossing. M5 joins M8 through single-cut
stacks that land on M6 and M7 tracks midway between two reserved ones, under every other M8 strap of
each net. Stacks under every strap took enough of M6 and M7 to cost 34 ps of setup. The macros' M4
supply pins join the M5 stripes that cross them.

The block's supply pins are its M9 straps, fed by the package's bumps. Each rail has bumps on a
51.84 um grid, each a pad of 16 um, with the VSS grid moved by half a pitch in x and y. The pitch is
one and a half times the 34.56 um period of the tracks and rows, so a placement grid of 103.68 um
(three periods, two bump pitches) keeps every one of the 32 instances at the same alignment to the
bumps, and the drop is analysed at that one alignment. With the first VDD bump at (7.776, 5.535) um
from the block's origin, each rail has a column within 34 um of the west and east edges and a row
within 32 um of the south and north edges. The plan's first bumps (50 um, first VDD and VSS columns
25 and 50 um from the west edge) met no such grid short of 21.6 mm, and left the first VSS column
50 um from the west edge, beside the line-store macros, where the drop is highest.

Thresholds
----------

Synthesis and the repairs choose among RVT, LVT and SLVT cells, with at most 35% of the cells in
SLVT. After the ECO stage, each logic cell is moved to the highest threshold at which every path
through it keeps 20 ps of setup slack at SS. Registers and the clock network keep the thresholds
that synthesis and the tree builder gave them, since their delays set the skew and the hold slack.
