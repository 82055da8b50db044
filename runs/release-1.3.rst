Release 1.3
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit cc31c2d, beside the
locked limits, into an empty build folder and with an empty home folder. It adds the balance stage
(run record "Port-register balance after the ECO's routing") to the flow of release 1.2, with the RTL
unchanged. Synthesis and the flow rebuilt vt-3 to GDS and the layout picture in about 20 minutes: the
ECO DEF is byte-identical to that of eco-21 (md5 17799911...), and the final DEF to that of vt-3 in
the working build (md5 2775d5cf...). The sign-off command then ran with three jobs for 6,618 s and
gave SIGNOFF PASS on 28 checks, the lock check included. For part of that time the test command ran
on a clean checkout of a later commit on the same machine. The whole run took 169 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  placement    4 of 4 items passed, 95 s
   PASS  grid         7 of 7 items passed, 349 s
   PASS  equiv        6 of 6 items passed, 498 s
   PASS  lvs          7 of 7 items passed, 510 s
   PASS  crossings    7 of 7 items passed, 705 s
   PASS  coverage     3 of 3 items passed, 1064 s
   PASS  rtl          6 of 6 items passed, 1100 s
   PASS  macros       11 of 11 items passed, 1648 s
   PASS  bench        16 of 16 items passed, 1697 s
   PASS  electrical   13 of 13 items passed, 1854 s
   PASS  parasitics   3 of 3 items passed, 1857 s
   PASS  slack        42 of 42 items passed, 1862 s
   PASS  corners      11 of 11 items passed, 1862 s
   PASS  power        4 of 4 items passed, 2055 s
   PASS  gatesim      24 of 24 items passed, 2976 s
   PASS  ir           2 of 2 items passed, 3166 s
   PASS  routing      6 of 6 items passed, 4420 s
   PASS  drc          3 of 3 items passed, 5828 s
   PASS  mutants      2 of 2 items passed, 6023 s
   PASS  exceptions   3 of 3 items passed, 6616 s
   PASS  clocks       16 of 16 items passed, 6617 s
   PASS  constrained  19 of 19 items passed, 6617 s
   PASS  sdc          21 of 21 items passed, 6618 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS color_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS   0.010962 ns, smp_ready to clockgate$_693/ENA
   hold/func/FF    0.004485 ns, u_egress.smp_data[583]$_DFFE_PP_/QN to u_egress.smp_data[592]$_DFFE_PP_/SI
   ir drop/VDD     1.6571 % (at most 3), 11.6 mV
   ir drop/VSS     1.8654 % (at most 3), 13.1 mV
   port_skew/func/FF/clk  0.022702 ns (at most 0.037035), u_egress.smp_data[231]$_DFFE_PP_/CLK

The project's checks ran after it in the same build. The timing part of the view check failed, so
``make signoff`` ended with exit status 2:

.. code-block:: text

   chain 0: 3305 flops, 64 bits checked, 0 wrong   (and the other 15 chains; chain 15: 57 flops)
   xreset on the RTL: pass
   xreset on build/color_decoder/vt/color_decoder.v: pass
   clk, ss: 49617 sinks, arrival 348.8 to 398.3 ps, skew 49.5 ps (limit 60)
   clk port registers, ss: 1602, arrival 364.0 to 391.3 ps, spread 27.3 ps (limit 30)
   SKEW PASS at ss
   clk, ff: 49617 sinks, arrival 227.0 to 266.0 ps, skew 39.0 ps (limit 60)
   clk port registers, ff: 1602, arrival 237.2 to 266.0 ps, spread 28.8 ps (limit 30)
   SKEW PASS at ff
   SLVT PASS: 6.04% of cells, limit 35.0%
   standard-cell power: idle 1.876 mW, workload 136.674 mW, ratio 1.37% (limit 15%)
   POWER PASS
   RULES PASS
   VIEWS PASS                                            (abstract)
   FAIL  func SS: port slacks from the view within 0.5 ps or 1% of the view's arc: 1
   FAIL  func FF: port slacks from the view within 0.5 ps or 1% of the view's arc: 1
   FAIL  shift SS: port slacks from the view within 0.5 ps or 1% of the view's arc: 1
   FAIL  shift FF: port slacks from the view within 0.5 ps or 1% of the view's arc: 1

The port-register spread of ``clk`` now meets the plan's 30 ps at both corners. The view check misses
on the same port as in release 1.2, ``apb_addr[3]`` at hold (15.18 ps at SS, 7.45 ps at FF), whose
port net drives two inputs of one ``AO32x1`` (tool notes, section "Timing views"). Its row in
``signoff/pending`` was renewed and the clock-skew row removed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.2 (vt-2)
     - Release 1.3 (vt-3)
   * - Setup, ``func`` SS (sign-off)
     - +10.3 ps
     - +11.0 ps
   * - Hold, FF (sign-off)
     - +4.5 ps
     - +4.5 ps
   * - Core skew, SS / FF
     - 49.5 / 39.0 ps
     - 49.5 / 39.0 ps
   * - Port-register spread, SS / FF
     - 27.3 / 32.1 ps
     - 27.3 / 28.8 ps
   * - Sign-off port rule, FF
     - 22.7 ps
     - 22.7 ps
   * - IR drop, VDD / VSS
     - 1.66% / 1.87%
     - 1.66% / 1.87%
   * - SLVT share
     - 6.04%
     - 6.04%
   * - Idle / workload power (TT)
     - 1.877 / 136.679 mW, 1.37%
     - 1.876 / 136.674 mW, 1.37%
   * - Sign-off power (workload, TT)
     - 321.99 mW
     - 321.99 mW
   * - Sign-off time, whole run
     - 8,026 s, 194 min
     - 6,618 s, 169 min

The ten threshold swaps of the balance stage leave the layout picture unchanged (``layout-vt3.png``
is the same image as ``layout-vt2.png``). The sign-off command took 1,408 s less than in release 1.2,
on the same layout but for those swaps; the cause was not looked into.

In the same checkout and build folder afterwards, ``make eqcheck
EQCHECK_NETLIST=build/color_decoder/vt/color_decoder.v`` proved the final netlist equal to the RTL in
74 s, and ``bench-lanes2`` measured 16.003 samples a cycle against its goal of 15.95. ``make
hold-cells`` on the same final DEF in the working build counted 7,230 hold cells, as on vt-2. The
sign-off command's mutant run left two survivors: ``scan_en`` stuck at 0 in a clock gate's test
enable, which the project's ``scan_enable`` run catches, and the core reset term stuck at 1 in the
enable of root clock gate ``g_gate[5]``, which no bench run catches (it survived in release 1.2 as
well).
