Interface
=========

``color_decoder`` expands compressed 8x MSAA color tiles into per-sample colors. It takes a tile
descriptor from the render-backend front end, receives the tile's compressed line from the cache
crossbar, and sends the 64 samples of the 4x2-pixel tile to blend as two beats of four pixels.
This page gives everything that is visible at the ports and registers. It is the reference for the
testbench and the reference model.

Every interface except APB is synchronous to ``clk``. APB is synchronous to ``pclk``, which is
asynchronous to ``clk``. All valid/ready interfaces transfer on a rising edge of their clock at which
both valid and ready are high. A sender holds its valid and data stable until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.35 GHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``desc_valid``
     - in
     - 1
     - A descriptor is offered
   * - ``desc_ready``
     - out
     - 1
     - The block takes the descriptor
   * - ``desc_data``
     - in
     - 64
     - Tile descriptor
   * - ``line_valid``
     - in
     - 1
     - A line beat is offered
   * - ``line_ready``
     - out
     - 1
     - The block takes the beat
   * - ``line_data``
     - in
     - 512
     - Line beat
   * - ``line_last``
     - in
     - 1
     - The beat is the last of its line
   * - ``smp_valid``
     - out
     - 1
     - A sample beat is offered
   * - ``smp_ready``
     - in
     - 1
     - Blend takes the beat
   * - ``smp_data``
     - out
     - 1024
     - Samples of four pixels
   * - ``smp_pixel_valid``
     - out
     - 4
     - Pixel mask of the beat's four pixels
   * - ``smp_last``
     - out
     - 1
     - The beat is row 1, the tile's last
   * - ``smp_tag``
     - out
     - 16
     - The descriptor's tag
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - APB select, enable and direction
   * - ``apb_addr``
     - in
     - 12
     - Byte address; bits 1:0 are ignored
   * - ``apb_wdata``
     - in
     - 32
     - Write data
   * - ``apb_rdata``
     - out
     - 32
     - Read data, valid with ``apb_ready``
   * - ``apb_ready``
     - out
     - 1
     - Ends the access phase
   * - ``apb_slverr``
     - out
     - 1
     - Error response, valid with ``apb_ready``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - Test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs

The parameter ``LANES`` sets the number of decode lanes (4, or 2 for the reduced variant). It changes
throughput only, never results.

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``column``
     - Tile column, 0 to 255
   * - 8
     - ``top_row``
     - The tile is in the surface's top tile row
   * - 9
     - ``beats``
     - Line length minus one (0: one beat, 1: two beats)
   * - 15:10
     - reserved
     - Ignored
   * - 23:16
     - ``pixel_mask``
     - Bit p set: pixel p is written by blend
   * - 31:24
     - reserved
     - Ignored
   * - 47:32
     - ``tag``
     - Returned on ``smp_tag``
   * - 63:48
     - reserved
     - Ignored

The front end must send the tiles of each column in order, one tile row after the other, starting
with a tile that has ``top_row`` set. A tile that blend does not need is still sent, with a pixel mask
of zero, so that the next tile below finds the right row above it. Tiles of different columns may be
interleaved freely. The block cannot detect a skipped tile.

Line format
-----------

A line is one or two 512-bit beats. Line bit i is bit i of beat 0 for i < 512 and bit i - 512 of
beat 1 otherwise.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Line bits
     - Field
   * - 63:0
     - Header
   * - 127:64
     - Mask plane 0
   * - 191:128
     - Mask plane 1
   * - 255:192
     - Mask plane 2
   * - 511:256
     - Base anchors, slot s at bits 256 + 32s + 31 : 256 + 32s
   * - 1023:512
     - Residual field (beat 1)

Pixels are numbered p = 4y + x, with x = 0 to 3 from left to right and y = 0 (top row) or 1.
A color is RGBA8: channel c (R = 0, G = 1, B = 2, A = 3) is bits 8c + 7 : 8c of its 32-bit word.

.. list-table:: Header
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 3p + 2 : 3p
     - ``count_p``
     - Slot count of pixel p minus one (1 to 8 slots)
   * - 24 + 2p + 1 : 24 + 2p
     - ``pred_p``
     - Predictor of pixel p: 0 base, 1 left, 2 above, 3 reserved
   * - 43:40
     - ``width_r``
     - Residual width of R, 0 to 8 bits
   * - 47:44
     - ``width_g``
     - Residual width of G
   * - 51:48
     - ``width_b``
     - Residual width of B
   * - 55:52
     - ``width_a``
     - Residual width of A
   * - 56
     - ``beats``
     - Line length minus one
   * - 63:57
     - reserved
     - Ignored

Sample s (0 to 7) of pixel p owns bit 8p + s of each mask plane. Its fragment pointer
{plane 2, plane 1, plane 0} selects one of the pixel's eight slots.

Decoding
--------

Every pixel has eight slots, whatever its slot count. The color of slot s of pixel p is its
prediction plus its residual, channel by channel, modulo 256.

**Residuals.** Let n_p = ``count_p`` + 1 and W = ``width_r`` + ``width_g`` + ``width_b`` +
``width_a``. The residuals of pixel p start at bit offset o_p = W x (n_0 + ... + n_(p-1)) of the
residual field. Slot s < n_p of pixel p occupies W bits from o_p + W x s, channel R first (lowest
bits), then G, B and A, each in its own width. A residual is a two's complement number of its width,
sign-extended to 8 bits. A width of 0 gives a residual of 0, and a slot s >= n_p has residuals of 0.

The residuals of a tile are used only if every width is 8 or less and W x (n_0 + ... + n_7) is at
most the length of the residual field received: 512 bits for a line that brought a second beat, 0 for
a line of one beat. Otherwise every residual of the tile is 0 and an error is flagged (see below).

**Prediction.** Each pixel has one predictor for all its slots. The prediction of slot s is:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``pred_p``
     - Prediction of slot s
   * - 0, base
     - Base anchor s
   * - 1, left
     - Slot s of pixel p - 1 (the pixel to the left) of the same tile, as decoded
   * - 2, above, y = 1
     - Slot s of pixel p - 4 of the same tile, as decoded
   * - 2, above, y = 0
     - Slot s of pixel x + 4 of the stored bottom row of the column (see below)
   * - 3, reserved
     - Base anchor s

Base prediction replaces left at x = 0, and above at y = 0 when the descriptor has ``top_row`` set
or the column has no stored row. Each of these cases, and code 3, is a predictor error.

**Stored rows.** Every tile, whatever its pixel mask or errors, stores the decoded slots of its
pixels 4 to 7 as the bottom row of its column. The next tile of the same column predicts from that
row. A core reset leaves every column without a stored row. The block orders its work so that a tile
always sees the bottom row of the latest earlier tile of its column.

**Samples.** Sample s of pixel p is the color of the slot that its fragment pointer selects.

Format errors
-------------

A line that breaks a format rule is still decoded, and the block never stops for one. Each tile sets
the status bits of the errors it has, and counts once in ``ERRORS`` if it has any. A tile sets its
status bits, and counts in ``ERRORS``, between the first beat of its line and the transfer of its
second sample beat.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bit
     - Error
     - Cause and result
   * - 0
     - predictor
     - Code 3, left at x = 0, above at y = 0 on a top-row tile or on a column with no stored row.
       The pixel is predicted from base.
   * - 1
     - width
     - A width above 8. Every residual of the tile is 0.
   * - 2
     - overflow
     - Every width is 8 or less, but the residuals need more bits than the line's residual field
       holds. Every residual of the tile is 0.
   * - 3
     - length
     - The number of beats up to ``line_last`` differs from the descriptor's ``beats`` + 1, or the
       header's ``beats`` differs from the descriptor's.

Lines are framed by ``line_last`` alone, so a wrong length never moves the following lines. Beat 0 of
a line is its first beat and beat 1 its second. Beats after the second are taken and dropped. A line
of one beat has an empty residual field.

Descriptors and lines
---------------------

The k-th line after a core reset belongs to the k-th descriptor accepted after that reset.
A descriptor is held from its transfer until the transfer of its second sample beat. ``desc_ready``
is a register. It is high in the cycle after an edge at which the core was out of reset and
configured (see Resets), ``CONTROL.enable`` was set in the core, and the descriptors held before that
edge, plus one if ``desc_ready`` was high, numbered 63 or fewer.

``line_ready`` is high only while the line being received belongs to an accepted descriptor.
The block may also drop it at or between the beats of a line while a line store is busy writing an
earlier beat or moving an earlier line out. While a beat of an accepted descriptor is offered,
``line_ready`` is low for at most 14 cycles in a row. The sender must not wait for ``line_ready``
before offering a descriptor.

Samples
-------

Each tile gives two sample beats in descriptor order: row 0 (pixels 0 to 3), then row 1 (pixels 4
to 7). In the beat of row r:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Port
     - Value
   * - ``smp_data[32(8i + s) + 31 : 32(8i + s)]``
     - Sample s of pixel 4r + i
   * - ``smp_pixel_valid[i]``
     - Bit 4r + i of the pixel mask
   * - ``smp_last``
     - r
   * - ``smp_tag``
     - The descriptor's tag

The samples of a pixel whose mask bit is clear are decoded like the others.

**Throughput.** With ``LANES`` = 4, line beats offered every cycle and ``smp_ready`` high, the block
delivers one tile every two cycles (32 samples a cycle) on a surface at least five tiles wide.
A tile waits at dispatch while the tile above it in its column started less than ten cycles earlier,
so narrower surfaces run slower. With ``LANES`` = 2 the rate halves.

**Latency.** On an idle block, the first sample beat of a tile is valid at most 14 cycles after the
rising edge at which the tile's last line beat was taken.

Registers
---------

Registers are 32 bits wide, at word addresses. ``apb_addr`` bits 1:0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 10 56

   * - Offset
     - Name
     - Access
     - Core
     - Content
   * - 0x000
     - ``CONTROL``
     - RW
     - no
     - Bit 0 ``enable`` (reset 1): descriptors are accepted. Bit 1 ``gate_off`` (reset 0): every
       root clock gate is held open. Other bits read 0.
   * - 0x004
     - ``STATUS``
     - R, W1C
     - yes
     - Bits 3:0 the sticky error bits of Format errors, cleared by writing 1. Bit 8 ``idle`` (read
       only): no descriptor, line or tile is held. Other bits read 0.
   * - 0x008
     - ``TILES``
     - R
     - yes
     - Tiles whose second sample beat was transferred, modulo 2^32
   * - 0x00C
     - ``ERRORS``
     - R
     - yes
     - Tiles with at least one format error, modulo 2^32
   * - 0x010
     - ``INFO``
     - R
     - no
     - Bits 7:0 ``LANES``, bits 15:8 the design revision (1)

An access to any other offset completes with ``apb_slverr`` = 1 and read data 0. Writes to read-only
registers are ignored and complete normally, but those marked Core end with ``apb_slverr`` while the
``pclk`` domain sees the core in reset. The column "Core" marks registers whose access needs the core
domain.

Every access has at least one wait state: ``apb_ready`` rises no earlier than the second cycle of the
access phase, and ``apb_rdata`` and ``apb_slverr`` are valid only while it is high. A ``CONTROL``
write completes without waiting for the core. Unless a reset comes between, the new value reaches
the core at most 6.3 ``pclk`` cycles after the write completes, and ``desc_ready`` follows it one
``clk`` cycle later. An access that needs the core completes once the core has answered. While neither domain is in reset,
``apb_ready`` rises by the fifth cycle of the access phase when the handshake is at rest, and by the
sixteenth when the access waits behind the ``CONTROL`` commands of earlier writes or of an APB reset.

Status, counters and the core's ``CONTROL`` copy live in the core domain and are cleared by a core
reset. The ``CONTROL`` register itself lives in the ``pclk`` domain and keeps its value through a core
reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Error set and W1C of the same bit in one cycle
     - The bit stays set.
   * - Counter increment in the cycle of a read's snapshot
     - The read returns the value before the increment.
   * - 64 descriptors held
     - ``desc_ready`` low until the second edge after a tile's second sample beat transfers.
   * - ``smp_ready`` low
     - The beat and its data hold. Lanes stop starting tiles once their row buffers are full, lines
       collect in the line stores, and ``line_ready`` may drop while a line goes into a store.
   * - Two tiles of one column in flight
     - The later tile waits at dispatch until the earlier one has stored its bottom row (ten cycles
       after its start).
   * - Two lanes and one anchor bank
     - Never in one cycle (see the plan's anchor store schedule); not visible at the ports.
   * - ``CONTROL`` write while descriptors flow
     - Descriptors offered up to 6.3 ``pclk`` cycles and one ``clk`` cycle after the write completes
       may be taken under the old or the new ``enable``.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own clock. The block needs
no order between the two resets, and either may be asserted alone at any time.

**Core reset alone** (``rst_n`` low, ``presetn`` high).

- ``desc_ready``, ``line_ready`` and ``smp_valid`` fall as ``rst_n`` falls, so no transfer completes
  at any edge at which ``rst_n`` is low.
- Every descriptor, line and tile in flight is discarded, every column loses its stored row, and
  ``STATUS``, ``TILES``, ``ERRORS`` and the core's copy of ``CONTROL`` are cleared.
- After ``rst_n`` rises, ``desc_ready`` stays low until the ``pclk`` domain has sent ``CONTROL``
  again and the core has taken it, at most 9.4 ``pclk`` cycles after ``rst_n`` rises. A ``CONTROL``
  command that was crossing when the reset came is not taken, so ``desc_ready`` rises only after a
  command sent after the reset. This holds for a reset of any length, even one too short for the
  ``pclk`` domain to see.
- The cache crossbar must discard every line, whole or partly sent, of a descriptor accepted before
  the reset. The first beat offered after the reset belongs to the first descriptor accepted after it.
- ``CONTROL`` keeps its value. While the ``pclk`` domain sees the core in reset, an access that needs
  the core completes with ``apb_slverr`` = 1 and read data 0, including one that was already waiting
  for the core when the reset came. Accesses to ``CONTROL`` and ``INFO`` complete normally. Any other
  access that needs the core and meets a core reset either completes normally, with a value that the
  register held during the access, or ends with ``apb_slverr`` = 1 and read data 0. A ``STATUS`` W1C
  that meets a core reset may or may not take effect, and the reset clears ``STATUS`` in either case.

**APB reset alone** (``presetn`` low, ``rst_n`` high).

- ``apb_ready`` falls as ``presetn`` falls. An access in progress is abandoned, its effect may or may
  not take place, and the master must start it again after the reset.
- ``CONTROL`` returns to its reset value. After ``presetn`` rises, the ``pclk`` domain sends it to the
  core. ``desc_ready`` is low from the third ``clk`` edge after the first ``pclk`` edge at which
  ``presetn`` is low until the core has taken ``CONTROL``, and rises at most 9.3 ``pclk`` cycles after
  ``presetn`` rises.
- Tiles in flight are decoded and delivered, and ``STATUS`` and the counters keep their values.

**First cycle after a reset.** An APB access whose setup phase lies in the first ``pclk`` cycle after
``presetn`` rises waits (``apb_ready`` low) until the APB side has left reset. An access set up in
any cycle after ``presetn`` rises completes normally, and one that needs the core waits for the
``CONTROL`` command that follows the reset. A descriptor offered in the first ``clk`` cycle after
``rst_n`` rises is taken once ``desc_ready`` rises.

Scan
----

In functional use ``scan_en`` and ``test_mode`` are 0. In shift mode both are 1, every clock runs at
100 MHz, and chain i shifts from ``scan_in[i]`` to ``scan_out[i]``. ``test_mode`` bypasses the reset
synchronizers and opens every clock gate. ``scan_en`` alone, with ``test_mode`` 0, also opens every
clock gate, through the same test enable, and bypasses no reset synchronizer. Shift mode is entered
with the core idle, and a reset of both domains follows before functional use.
