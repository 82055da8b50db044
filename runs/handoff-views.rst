Hand-off views
==============

``make handoff`` built the views of eco-14 in the working build of commit b80f401, whose flow rebuilt
the ECO DEF byte for byte (the constraints had changed only under ``TIMING_VIEW``). ``make
check-views`` then compared them with the layout and with the block's own timing.

Abstract
--------

The layout program's abstract with its default growth covers M6 and M7 with obstructions over the
whole die, because the reserved-track blockages are shapes of the block too. The view check fails on
it, as it must:

.. code-block:: text

   FAIL  nothing of the abstract on a reserved track: 12
         obstruction on M6 at (0.000 0.000) to (248.832 322.080)
         obstruction on M7 at (0.000 0.000) to (248.608 4.725)
   VIEWS FAIL

The views stage now takes the 2,231 blockages out before the abstract is written and cuts the M6 and
M7 obstructions back to 48 nm from every reserved track. The abstract has 409,513 rectangles on M6,
174,121 on M7 and 26 MB, and passes:

.. code-block:: text

   pass  pin shapes equal the layout's
   pass  supply pins on M9
   pass  nothing of the abstract on a reserved track
   pass  no whole-layer obstruction on M6 or M7
   1749 pins, 598700 obstructions in build/color_decoder/handoff/color_decoder.lef
   VIEWS PASS

Timing views
------------

Each view is written in a session with its corner alone. The stand-in top holds only the block, read
as its abstract and view. Three rounds of comparison decided the check:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stand-in
     - Outputs, difference from the block at SS
     - Inputs
   * - Block instance without the chip's derate
     - view 24 to 32 ps optimistic at setup and hold
     - within 1 ps, but APB and scan inputs
   * - Block instance with the derate, like any cell
     - within 1.7 ps
     - within 1 ps, but APB and scan inputs
   * - OpenROAD's own timing model of the same DEF and SPEF
     - up to 49 ps
     - up to 74 ps (scan inputs), 44 ps (line returns at hold)

The view's check arcs therefore hold the derate and its delay arcs do not, and the chip derates the
block like any cell. At each corner 3,362 port slacks are compared. With the bound at 0.5 ps or 1% of
the view's arc, 10 miss at SS and 9 at FF:

.. code-block:: text

   FAIL  SS: port slacks from the view within 0.5 ps or 1% of the view's arc: 10
         apb_addr[2] max: slack 4181.88 in the block, 4176.097 from the view, arc 521.3 (5.78 ps, 5.21 allowed)
         apb_wdata[0] min: slack 12.875 in the block, -3.875 from the view, arc -0.465 (16.75 ps, 0.50 allowed)
         apb_write max: slack 4412.089 in the block, 4406.677 from the view, arc 290.9 (5.41 ps, 2.91 allowed)
         scan_in[9] min: slack -183.046 in the block, -179.946 from the view, arc 216.6 (3.10 ps, 2.17 allowed)
   FAIL  FF: port slacks from the view within 0.5 ps or 1% of the view's arc: 9
         apb_wdata[0] min: slack -8.095 in the block, -16.468 from the view, arc 10.32 (8.37 ps, 0.50 allowed)
         scan_in[9] max: slack 520.075 in the block, 515.526 from the view, arc -121.1 (4.55 ps, 1.21 allowed)

On ``apb_wdata[0]`` the layout program's timer takes 18.2 ps for the ``AO332x1`` arc from B2 to Y at
hold, where OpenROAD, with ``scan_en`` and ``test_mode`` at 0, rules out that conditional arc and
takes 34.2 ps. The misses stand in ``signoff/pending`` under ``check-views`` and in the integration
notes. The slacks are taken with the budgets counted from the clock ports in both sessions, so their
values are not the sign-off figures.

Causes of the misses
--------------------

Correction, from a later trace on vt-1: the ``apb_wdata[0]`` miss below is not caused by case
analysis. No pin of the ``AO332x1`` is held in either mode; the port net drives both B2 and B3, and
the layout program's timer shortens the delay of inputs that switch together, which OpenROAD does not
(19.71 ps against 36.47 ps at SS, in both modes). See the tool notes, section "Timing views".

The misses were traced again on the eco-14 database of the release run, with the views written from
it at each corner alone and the check run by hand in a scratch folder. It gave the same 10 misses at
SS. The layout program's own timing of each port was set beside OpenROAD's and beside the view:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Ports
     - Layout program's timing of the block
     - Cause
   * - ``apb_wdata[0]``, hold
     - -16.59 ps at FF (view -16.47 ps, OpenROAD -8.10 ps)
     - The program's timer keeps the ``AO332x1`` arcs from B2 to Y whose condition the mode's
       constants rule out (7.96 ps against OpenROAD's 16.28 ps at FF).
   * - ``apb_addr[4:2]``, ``apb_sel``, ``apb_enable``, ``apb_write``, setup at SS
     - within 0.4 ps of OpenROAD (``apb_addr[2]`` 4181.50 against 4181.88 ps)
     - The model writer adds a fixed amount over the program's own timing of the same path: on
       ``apb_sel`` 1.6 ps for a rising input and 5.2 ps for a falling one, at input slews of 0 and
       10 ps alike. An SDC without the input drivers gives the same view. No cause inside the
       program was found.
   * - ``scan_in`` bits 0, 1, 2, 7 and 9
     - 520.06 against OpenROAD's 520.08 ps on ``scan_in[9]`` at FF setup, the one port timed
     - These five drive 5.7 to 18.1 fF of wire straight to hold cells, the largest port nets of
       the block, and the view holds each as a lumped pin capacitance. In the stand-in the input's
       driver takes 24.0 ps into 18.1 fF on ``scan_in[9]`` at FF, and 29.2 ps into the extracted
       net in the block.

.. code-block:: text

   apb_sel, SS setup, arc   slew 0 ps: timer 470.68 view 472.29 (rise)   477.41 view 482.65 (fall)
                            slew 10 ps: timer 474.66 view 476.23 (rise)   480.91 view 486.13 (fall)
   scan_in pin capacitance in the FF view (fF): [0] 13.43  [1] 8.80  [2] 5.65  [7] 11.57  [9] 18.12
                                                others 0.81 to 4.88

OpenROAD's own timing model, written in the same session as the block's timing, read 24 to 28 ps
more setup slack than the block on the APB inputs at SS, about the 5% derate of those paths, and up
to 74 ps over all ports. The views therefore stay with the layout program, and the misses stand.

Not done: no view of ``shift`` was written or compared, and the Liberty files were not read by any
program but OpenROAD.
