Release 1.1
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit f7d1f7e into an empty
build folder, with an empty home folder. Synthesis and the flow rebuilt eco-18 to GDS and the layout
picture in 11 minutes: the ECO DEF is byte-identical to that of eco-18 (md5 935c73d5...). The
sign-off command then ran with three jobs for 8,004 s and gave SIGNOFF PASS. For most of that time a
second layout (vt-1, run record "Leakage recovery by threshold swaps") was built and checked on the
same machine.

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  size         2 of 2 items passed, 46 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  structure    7 of 7 items passed, 107 s
   PASS  placement    4 of 4 items passed, 128 s
   PASS  grid         7 of 7 items passed, 301 s
   PASS  equiv        6 of 6 items passed, 374 s
   PASS  crossings    7 of 7 items passed, 675 s
   PASS  lvs          7 of 7 items passed, 758 s
   PASS  rtl          6 of 6 items passed, 1849 s
   PASS  bench        16 of 16 items passed, 2356 s
   PASS  electrical   13 of 13 items passed, 2368 s
   PASS  parasitics   3 of 3 items passed, 2372 s
   PASS  slack        42 of 42 items passed, 2379 s
   PASS  corners      11 of 11 items passed, 2379 s
   PASS  power        4 of 4 items passed, 2392 s
   PASS  macros       11 of 11 items passed, 2426 s
   PASS  coverage     3 of 3 items passed, 2520 s
   PASS  ir           2 of 2 items passed, 2856 s
   PASS  gatesim      24 of 24 items passed, 4429 s
   PASS  routing      6 of 6 items passed, 4840 s
   PASS  drc          3 of 3 items passed, 6886 s
   PASS  mutants      2 of 2 items passed, 7050 s
   PASS  exceptions   3 of 3 items passed, 8001 s
   PASS  constrained  19 of 19 items passed, 8002 s
   PASS  clocks       16 of 16 items passed, 8002 s
   PASS  sdc          21 of 21 items passed, 8004 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... cell_area_um2=32805 wire_length_um=2.6269e+06 power_mw=328.68 period_ns=0.7407
            setup_slack_ns=0.030315 hold_slack_ns=0.003841 ...
   SIGNOFF PASS color_decoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The checkout stood outside the folder that holds the locked limits, so the command's lock check
found nothing to compare. The lock check alone (``--only lock``) on a checkout of the same commit
beside that folder passed 3 of 3 items. ``--record`` wrote the 21 figures to ``runs/signoff.csv``.
Against release 1.0 the cell area, wire length, power and both slacks moved:

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 26

   * - Figure
     - Release 1.0 (eco-14)
     - Release 1.1 (eco-18)
     - Cause
   * - Setup slack, ``func`` SS
     - +4.6 ps
     - +30.3 ps
     - the ECO's setup repair after its only hold repair
   * - Hold slack, FF
     - +7.1 ps
     - +3.8 ps
     - hold repaired at a 1 ps margin, in place of 3 and 5 ps
   * - Cell area (command's count)
     - 33,130 um2
     - 32,805 um2
     - 8,729 fewer hold cells, 1,685 port buffers added
   * - Wire length
     - 2,573,974 um
     - 2,626,851 um
     - scan chains ordered by hold cost (220 against 165 mm)
   * - Power, workload at TT with macros
     - 324.31 mW
     - 328.68 mW
     - more SLVT cells after the setup repairs, and the port buffers
   * - IR drop, VDD and VSS
     - 1.58%, 1.88%
     - 1.86%, 1.79%
     - not traced; the worst VDD point is a lane 0 register at the north edge (165.9, 319.4 um)

The notes of release 1.0 stand: DRC judged 165 windows, with 108,581 markers in 15 rules that stock
blocks also break left unjudged; LVS traced metal only; power, IR drop and the SRAM paths are
estimates; and the mutant with ``scan_en`` stuck at 0 in the clock gates' test enable survives in
the command's draw (the project's ``scan_enable`` run catches it).

Project checks
--------------

``make -k checks`` ran after the command in the same checkout and build folder, and built every
hand-off view on the way, the ``shift`` views included:

.. code-block:: text

   chain 0: 3305 flops, 64 bits checked, 0 wrong   (and the other 15 chains)
   xreset on the RTL: pass
   xreset on build/color_decoder/eco/color_decoder.v: pass
   FIGURE core_skew_ss_ps 55.7
   FIGURE port_spread_clk_ss_ps 29.0
   FIGURE core_skew_ff_ps 50.1
   FIGURE port_spread_clk_ff_ps 28.7
   SKEW PASS at ss
   SKEW PASS at ff
   SLVT PASS: 20.45% of cells, limit 35.0%
   standard-cell power: idle 2.083 mW, workload 144.149 mW, ratio 1.44% (limit 15%)
   POWER PASS
   Shapes on reserved tracks: 0
   Trunk wire off M6 and M7 beyond pin access (1.0 um): 0
   Neighbours closer than one site (0.054 um): 0
   RULES PASS
   VIEWS PASS                                            (abstract)
   FAIL  func SS: port slacks from the view within 0.5 ps or 1% of the view's arc: 1
   FAIL  func FF: port slacks from the view within 0.5 ps or 1% of the view's arc: 2
   FAIL  shift SS: port slacks from the view within 0.5 ps or 1% of the view's arc: 9
   FAIL  shift FF: port slacks from the view within 0.5 ps or 1% of the view's arc: 10

Every project check passed but the timing part of the view check, which stands in
``signoff/pending`` as in release 1.0. It misses on fewer port slacks than in release 1.0 (1 and 2
in ``func`` against 10 and 9), and on the ``shift`` views that this release adds; the causes are in
the tool notes, section "Timing views". Its failure made ``make signoff`` end with exit status 2
after the command's SIGNOFF PASS. The whole run took 183 minutes.

In the same checkout and build folder afterwards, ``make eqcheck`` proved the ECO netlist equal to
the RTL in 57 s, and ``bench-lanes2`` measured 16.003 samples a cycle against its goal of 15.95.
DRC was drawn once, in the default sample; no second draw was run on this layout.
