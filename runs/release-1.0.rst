Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 330cc08 into an empty
build folder, with an empty home folder, and took 11,130 s in all. Synthesis and the flow rebuilt
eco-14 to GDS and the layout picture in 10 minutes: the ECO DEF is byte-identical to that of the first
whole run on eco-14. The sign-off command then ran with three jobs for 8,562 s and gave SIGNOFF PASS.
For its first half hour a few timing sessions of the view trace (run record "Hand-off views") shared
the machine, and the second DRC draw below ran beside its last half hour.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  structure    7 of 7 items passed, 107 s
   PASS  placement    4 of 4 items passed, 165 s
   PASS  grid         7 of 7 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 327 s
   PASS  crossings    7 of 7 items passed, 1317 s
   PASS  rtl          6 of 6 items passed, 1623 s
   PASS  bench        16 of 16 items passed, 1696 s
   PASS  coverage     3 of 3 items passed, 2196 s
   PASS  power        4 of 4 items passed, 2470 s
   PASS  electrical   13 of 13 items passed, 2850 s
   PASS  parasitics   3 of 3 items passed, 2857 s
   PASS  slack        42 of 42 items passed, 2866 s
   PASS  corners      11 of 11 items passed, 2866 s
   PASS  ir           2 of 2 items passed, 2904 s
   PASS  macros       11 of 11 items passed, 2948 s
   PASS  lvs          7 of 7 items passed, 3189 s
   PASS  gatesim      24 of 24 items passed, 4086 s
   PASS  routing      6 of 6 items passed, 5054 s
   PASS  drc          3 of 3 items passed, 6677 s
   PASS  mutants      2 of 2 items passed, 6863 s
   PASS  exceptions   3 of 3 items passed, 8558 s
   PASS  constrained  19 of 19 items passed, 8561 s
   PASS  clocks       16 of 16 items passed, 8561 s
   PASS  sdc          21 of 21 items passed, 8562 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... die_area_um2=80151 ... power_mw=324.31 period_ns=0.7407 setup_slack_ns=0.004623
            hold_slack_ns=0.007053 ...
   SIGNOFF PASS color_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 21 figures that ``--record`` wrote equal those of ``runs/signoff.csv`` from the first whole run on
eco-14, so the file is unchanged. The same notes as in that run stand: DRC judged 165 windows, with
108,797 markers in 15 rules that stock blocks also break left unjudged; LVS traced metal only; power,
IR drop and the SRAM paths are estimates; and the mutant with ``scan_en`` stuck at 0 in the clock
gates' test enable survives in the command's draw.

Project checks
--------------

``make -k checks`` ran after the command in the same checkout and build folder, and built every
hand-off view on the way (``make handoff``):

.. code-block:: text

   chain 0: 3305 flops, 64 bits checked, 0 wrong   (and the other 15 chains)
   xreset on the RTL: pass
   xreset on build/color_decoder/eco/color_decoder.v: pass
   FIGURE core_skew_ss_ps 53.1
   FIGURE port_spread_clk_ss_ps 29.6
   FIGURE core_skew_ff_ps 46.5
   FIGURE port_spread_clk_ff_ps 29.5
   SKEW PASS at ss
   SKEW PASS at ff
   SLVT PASS: 16.23% of cells, limit 35.0%
   standard-cell power: idle 2.029 mW, workload 139.916 mW, ratio 1.45% (limit 15%)
   POWER PASS
   Shapes on reserved tracks: 0
   Trunk wire off M6 and M7 beyond pin access (1.0 um): 0
   Neighbours closer than one site (0.054 um): 0
   RULES PASS
   VIEWS PASS                                            (abstract)
   FAIL  SS: port slacks from the view within 0.5 ps or 1% of the view's arc: 10
   FAIL  FF: port slacks from the view within 0.5 ps or 1% of the view's arc: 9

Every project check passed but the timing part of the view check, which misses on the same ports and
by the same amounts as in the run record "Hand-off views" and stands in ``signoff/pending``. Its
failure made ``make signoff`` end with exit status 2 after the command's SIGNOFF PASS. The idle ratio
is taken at TT from the idle and sustained bench runs on the eco-14 netlist.

DRC windows
-----------

The command checks a sample of the die's 825 windows of about 10 um (25 columns by 33 rows). The
release run drew the default sample. A second run of the command's DRC alone on the same build,
``--only drc --seed 7 --out build/signoff/drc_seed7``, drew another and passed in 1,582 s, with
110,173 markers in 16 rules that stock blocks also break left unjudged. The windows, as listed by
``scripts/drc_windows.py`` (column, row from the south-west corner):

Default draw (165 windows):

.. code-block:: text

   0,2 0,18 0,26 0,29 1,6 1,21 1,29 2,9 2,11 2,12 2,15 2,28 2,30 2,31 3,1 3,4 3,13 3,20 3,22 4,7
   4,21 4,29 4,30 4,31 5,1 5,8 5,14 5,21 5,22 5,30 6,2 6,7 6,15 6,19 6,21 6,28 6,29 6,32 7,8 7,10
   7,16 7,17 7,20 7,21 7,24 7,31 8,1 8,14 8,22 8,23 9,0 9,1 9,4 9,10 9,13 9,20 9,30 9,31 10,2 10,13
   10,14 10,15 10,17 10,22 10,24 10,29 11,9 11,18 11,23 12,4 12,7 12,10 12,12 12,15 12,19 12,22
   12,23 12,27 12,30 13,9 13,13 13,16 13,17 13,22 14,11 14,12 14,13 14,14 14,16 14,18 14,20 14,24
   15,9 15,17 15,20 16,2 16,4 16,8 16,10 16,11 16,12 16,17 16,23 16,25 17,10 17,11 17,15 17,22
   18,10 18,13 19,9 19,10 19,14 19,16 19,18 19,19 19,22 19,23 20,5 20,6 20,9 20,13 20,14 20,17
   20,20 20,21 20,23 20,24 20,27 21,7 21,9 21,13 21,14 21,22 21,23 21,28 21,30 21,32 22,3 22,5 22,6
   22,7 22,9 22,12 22,13 22,16 22,21 22,22 23,1 23,2 23,9 23,17 23,18 23,20 23,25 23,26 23,27 23,30
   24,5 24,9 24,13 24,17 24,20 24,22 24,31

Seed 7 (165 windows, 51 of them also in the default draw):

.. code-block:: text

   0,11 0,14 0,22 1,15 1,23 1,30 1,32 2,0 2,3 2,4 2,16 2,23 2,24 2,27 2,30 3,6 3,8 3,23 4,0 4,22
   4,31 5,0 5,6 5,8 5,23 6,1 6,2 6,8 6,14 6,15 6,16 6,23 6,30 6,31 6,32 7,0 7,7 7,9 7,14 7,17 7,19
   7,24 7,27 7,29 8,1 8,15 8,22 8,29 9,1 9,3 9,4 9,8 9,9 9,10 9,13 9,14 9,25 9,28 10,12 10,18 10,19
   10,21 10,23 10,24 10,32 11,9 11,11 11,13 11,15 11,21 11,22 12,0 12,3 12,9 12,16 12,21 12,22
   12,27 12,28 13,9 13,10 13,13 13,15 13,16 13,23 14,20 14,22 14,23 15,12 15,16 15,17 15,21 15,23
   16,2 16,8 16,14 16,17 16,18 16,20 16,23 16,24 16,25 16,27 17,10 17,15 17,21 18,10 18,17 19,2
   19,18 19,20 19,21 19,25 19,26 19,29 20,2 20,7 20,12 20,13 20,14 20,17 20,19 20,21 20,23 20,24
   20,29 20,31 21,6 21,13 21,15 21,17 21,19 21,22 21,23 21,25 21,28 22,2 22,4 22,5 22,7 22,8 22,11
   22,12 22,16 22,20 22,22 22,23 22,30 23,5 23,6 23,7 23,8 23,14 23,15 23,16 23,17 23,22 23,23
   23,24 23,30 23,32 24,12 24,17 24,29 24,31

Together the two draws cover 279 of the 825 windows.

An earlier release run, of commit 3c85740 on the same layout, was stopped unfinished after 23 of the
command's checks had passed and none had failed, so it gave no verdict. Its default draw and its
seed-7 draw were window for window the two lists above.
