Design review
=============

The plan was reviewed twice against the requirements by readers who had no part in it. Each finding
below is a concrete case that failed on the plan as it then stood. The plan and the specification were
changed before the RTL was written, and each finding names the bench run, assertion or flow run that
covers it. Bench runs are named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With one tile buffer a lane, tile 4's first beat reaches lane 0 while tile 0 still reads its
       header, planes and anchors, so two pixels of every tile are corrupted, or the lane period grows
       to 11 cycles (about 23 samples a cycle).
     - serious
     - Two tile buffers a lane, used in turn.
     - ``workload``: every sample scored, rate asserted at 31.9 or more
   * - O2
     - Dispatch by column mod ``LANES`` gives lanes 0 and 1 two tiles a row on a surface six tiles
       wide: 16 cycles of work in the 12 in which a row arrives.
     - serious
     - Tile n goes to lane n mod ``LANES``, with one anchor store shared by the lanes and a
       dispatch hold for the tile above.
     - ``odd_width`` at the rate goal; ``narrow`` (surfaces 1 to 9 wide)
   * - O3
     - The top-row flag forbade the above predictor in row 1 of a top-row tile, so those tiles decoded
       from base and counted errors.
     - serious
     - Above is forbidden only at y = 0 of a top-row tile.
     - ``format_errors``: top-row tiles with row 1 from above, no error counted
   * - O4
     - A one-beat line with nonzero widths read the previous tile's residual bits, and width codes 9 to
       15 were undefined.
     - minor
     - Residuals past the received field, or a width above 8, are format errors decoded with zero
       residuals.
     - ``format_errors``: one-beat line after a two-beat tile in the same lane
   * - L1
     - Root clock gates closed during reset kept the gated units from seeing reset, so
       ``smp_valid`` kept its power-up value.
     - serious
     - Every root clock gate is open while the core reset is asserted.
     - four-state reset run on the RTL and a routed netlist; the sign-off gate simulation of the
       twelve bench runs on the synthesized and the eco-14 netlists, from random starts and from
       all ones, passed 24 of 24 items (run record "Release 1.0")
   * - L2
     - A two-beat descriptor with a one-beat line took the next line's first beat as residuals, and
       every later tile decoded from the wrong bits.
     - serious
     - Lines are framed by ``line_last`` alone; short lines get zero residuals, extra beats are
       dropped.
     - ``format_errors``: mismatches both ways, then exact tiles
   * - L3
     - After a core reset alone the core's copy of ``CONTROL`` was lost with nothing to resend it, and
       an APB read during the reset waited for the whole reset.
     - serious
     - The core's reset state crosses to ``pclk``, accesses that need the core end with
       ``apb_slverr``, ``CONTROL`` is sent again after either reset and ``desc_ready`` waits for it.
     - ``core_reset``, ``apb_reset``: each reset alone in mid-traffic, accesses across it and in the
       first cycle after it
   * - L4
     - A reset between the writes of one column's bottom row left half of it from an older row, so
       the next tile's prediction depended on the reset's timing.
     - serious
     - A valid bit a column, cleared by the core reset and set by the row's last write; above from an
       invalid column is a predictor error decoded from base.
     - ``core_reset``: reset in mid-surface, then tiles that predict from above
   * - L5
     - With ``rst_n`` falling just before an edge and ``desc_valid`` and ``desc_ready`` high, the
       synchronous reset cleared ``desc_ready`` only at that edge and the descriptor was lost.
     - serious
     - ``desc_ready``, ``line_ready``, ``smp_valid`` and ``apb_ready`` are gated by the synchronized
       reset after their output registers.
     - bench assertion: no transfer at an edge while its reset is asserted
   * - B1
     - Four abutted 256x128 macros left the inner macros' pins facing a neighbour, with no room for
       their 534 pins and hold buffers.
     - serious
     - Mirrored pairs facing a shared channel of at least 8 um.
     - floorplan check in CI; global route with no overflow
   * - B2
     - A 4:1 select beside each output register put about 2,048 wires across the middle of a 40 um
       egress strip, against about 1,810 usable tracks.
     - serious
     - A two-level 2:1 merge, so about 1,024 wires cross any cut.
     - global route of every layout so far, with no overflow
   * - B3
     - East registers at t and west registers at t + 60 ps meet the skew target but leave the west
       registers 40 ps from the mean, over the sign-off rule.
     - serious
     - Port registers at one depth of gates and buffers from the root, held within 30 ps of each other.
     - skew script (27.5 ps at SS on eco-4); sign-off clocks check
   * - B4
     - IR drop fed along every M9 strap read under 1%, where point bumps 50 um apart give about 4.5%.
     - serious
     - The analysis is fed at the package's bumps, and the integration notes state the bump pitch.
     - sign-off ir with the bump sources; see C2
   * - B5
     - Four lane bands of 70 um and a north row did not fit the 278 um core.
     - minor
     - Bands of about 65 um, the anchor store at the north and south ends of the middle column, and
       the floorplan redrawn from the first synthesis.
     - first placement and its floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two tiles of lanes 0 and 1 whose lines land one cycle apart both start in the next even cycle
       and read bank 0 together; a lane held at its row register for an odd number of cycles writes
       in a read cycle.
     - serious
     - At most one tile starts in each even cycle, in descriptor order, and a started tile never
       stalls: it starts only with a free tile slot in its row buffer.
     - ``latency``: one-beat lines for columns 10 and 11 a cycle apart; ``random``: odd-length
       ``smp_ready`` stalls with above predictors
   * - R2
     - A core reset shorter than a ``pclk`` period is missed by the APB side, no ``CONTROL`` refresh
       follows, and ``desc_ready`` stays low for good.
     - serious
     - The core's ``configured`` level, cleared by the reset and set by the refresh, crosses to
       ``pclk`` and requests the refresh; a level cannot be missed.
     - ``core_reset``: an 8-cycle core reset, traffic and a waiting APB access resume
   * - R3
     - After a core reset, lines of descriptors accepted before it are still sent and decoded as the
       new descriptors' lines.
     - serious
     - The interface requires the cache crossbar to discard every line of an earlier descriptor.
     - bench assertion in the line driver
   * - R4
     - A skipped tile row leaves an older row stored, and the next tile predicts from it without
       an error.
     - moderate
     - The interface requires each column's tiles in order from a top-row tile, with unneeded tiles
       sent under a zero pixel mask.
     - bench assertion in the tile generator
   * - R5
     - A 0.256 um placement grid for the top puts the block's fins, gates and M4 and M5 pins off their
       grids in the chip.
     - moderate
     - The integration notes require a 34.56 um grid and orientation R0, which also keeps the M8 and
       M9 pins and the rows on their grids.
     - integration notes

Closure review
--------------

The routed layout and its checks were reviewed against the targets after the first whole sign-off
run. Each finding below failed on the layout or the bench as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Core skew read 83.2 ps and the port-register spread 43.4 ps at SS on eco-8, while the layout
       program saw the same sinks within 9 ps. The skew check never read its extraction into the
       timer, so it timed every wire as zero. With the wires, eco-8 has 51.9 ps of skew and 34.3 ps
       of spread, still over 30 ps.
     - serious
     - The check reads its extraction through a SPEF and fails on a loaded net without parasitics.
       The ECO stage delays every cluster of port registers that arrives more than 29 ps early by a
       buffer in front of its driver, from the extracted arrivals, and the balance stage after the
       ECO's routing moves the drivers of clusters still early to a slower threshold.
     - ``make checks`` (clock skew at SS and FF); run record "Skew, port-register spread and hold
       buffers"
   * - C2
     - The IR result held for one alignment of the package's 50 um bumps to the block, but the
       34.56 um placement grid gives each of the 32 instances another alignment. VSS read 4.14% on
       eco-6 at the west edge, 50 um from the first VSS bump column.
     - serious
     - Bumps on a 51.84 um grid, and a placement grid of 103.68 um (three track periods, two bump
       pitches), so that every instance meets the bumps as analysed. The alignment puts a bump column
       and row of each rail within 34 um of every edge. The integration notes state both.
     - sign-off ir with the feed points of ``scripts/power_sources.py``
   * - C3
     - About 30,700 hold cells on eco-8, 25,900 of them on scan-in pins, for a few real misses. The
       chains were ordered before the tree, so four of five shift paths crossed two clusters.
     - moderate
     - The chains are reordered by cluster after the tree is built. Hold cells fell to 15,170 and
       cells to 188,587 (eco-12).
     - run record "Skew, port-register spread and hold buffers"; scan shift of every chain
   * - C4
     - The worst setup paths end at clock-gate enables (+17.2 ps at the flow on eco-8, +11.4 ps on
       eco-12), because the gates sit about 150 ps up the tree from their registers.
     - minor
     - None beyond the timing repair; setup is met in both modes at every corner.
     - sign-off slack
   * - C5
     - The mutant with ``scan_en`` stuck at 0 in the clock gates' test enable survived, no test aimed
       at a W1C or a snapshot in the cycle of the hardware's set or increment, and nothing built the
       bench at ``LANES`` = 2.
     - moderate
     - Directed runs ``scan_enable``, ``status_collision`` and ``snapshot_collision``, and a build at
       ``LANES`` = 2 held to 15.95 samples a cycle, all in CI. The sign-off command's own mutant run
       does not use these runs, so the survivor stays in its count.
     - ``make -f tb/bench.mk bench-directed bench-lanes2``
   * - C6
     - The layout picture showed only the cells' green.
     - minor
     - The picture draws the macros, the units by colour and the clock trunks.
     - ``runs/layout.png``

Handshake review
----------------

Two faults of the register handshake were found after release 1.1 by directed cases in simulation.
The mended handshake was then reviewed by a reader who had no part in it, who worked each reset of
either domain in each handshake state by hand and ran both register units in a randomized simulation
whose synchronizers resolve either way on a changing input (about 450,000 accesses and 23,000
``apb_slverr`` endings, no rule broken). That review found no fault of the mend, and the three minor
cases H3 to H5, which the design had before it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A read of ``STATUS`` or ``TILES``, or a ``STATUS`` W1C, set up in the first two ``pclk``
       cycles after ``presetn`` rose ended with ``apb_slverr`` and data 0, with the core out of
       reset. The synchronizer of the core's reset state resets to 1, and its reset value was taken
       as a sample.
     - serious
     - Each domain uses its synchronizer outputs only from the second edge after its own reset. Until
       then the ``pclk`` side holds an access that needs the core and keeps the handshake at rest.
     - ``apb_release``: core accesses set up in cycles 1 to 5 after ``presetn`` rises
   * - H2
     - A core reset of one ``clk`` cycle, after the core had answered a read and while ``request`` was
       still high, made the core answer the request again and rewrite ``read_value`` five ``clk``
       cycles after the reset. The ``pclk`` side could load ``apb_rdata`` in that cycle on an
       acknowledge sampled before the reset, and take a mix of two counts.
     - serious
     - After a reset the core answers no request until it has sampled ``request`` low, and reports
       itself in reset to the ``pclk`` side until then.
     - ``answer_reset``: eight aimed resets, ``read_value`` watched from the first acknowledge
       sample to the load of ``apb_rdata``
   * - H3
     - A ``STATUS`` W1C launched just after a core reset too short to be seen can be acted on and
       still end with ``apb_slverr``, because the ``pclk`` side sees the core's reset state after the
       core has answered.
     - minor
     - None in the design. ``STATUS`` is clear after a core reset, so nothing is lost, and the
       interface states that such a W1C may or may not take effect.
     - no bench run
   * - H4
     - ``desc_ready`` can stay high up to about 17 ``clk`` cycles after ``presetn`` falls, because
       the APB reset reaches the core as ``refresh_pending`` through a synchronizer, and descriptors
       are taken under the old ``CONTROL`` meanwhile.
     - minor
     - None in the design. The interface states when ``desc_ready`` falls.
     - no bench run
   * - H5
     - A ``STATUS`` W1C abandoned by an APB reset is still acted on by the core, so one that the
       master repeats after the reset clears twice, bits set in between included.
     - minor
     - None in the design. The interface states that an abandoned access may take effect.
     - no bench run

The review also notes that the APB side leaves its rest state after an APB reset only once the core
has finished acting on the dropped request, which holds because ``clk`` is about 13.5 times as fast
as ``pclk``.
