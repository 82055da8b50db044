Release 1.2
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit d8b6093, beside the
locked limits, into an empty build folder and with an empty home folder. It holds the mended register
handshake (run record "Register handshake after a reset") and the threshold stage. Synthesis and the
flow rebuilt vt-2 to GDS and the layout picture in about 26 minutes: the ECO DEF is byte-identical to
that of eco-21 (md5 17799911...). The sign-off command then ran with three jobs for 8,026 s and gave
SIGNOFF PASS on 28 checks, the lock check included. For part of that time the test command ran on a
clean checkout of a later commit on the same machine. The whole run took 194 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  crossings    7 of 7 items passed, 1106 s
   PASS  bench        16 of 16 items passed, 1430 s
   PASS  equiv        6 of 6 items passed, 1710 s
   PASS  electrical   13 of 13 items passed, 2872 s
   PASS  slack        42 of 42 items passed, 2885 s
   PASS  gatesim      24 of 24 items passed, 4263 s
   PASS  ir           2 of 2 items passed, 4703 s
   PASS  routing      6 of 6 items passed, 6224 s
   PASS  drc          3 of 3 items passed, 7457 s
   PASS  mutants      2 of 2 items passed, 7631 s
   PASS  clocks       16 of 16 items passed, 8026 s
   SIGNOFF PASS color_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS   0.010322 ns, smp_ready to clockgate$_693/ENA
   hold/func/FF    0.004485 ns
   ir drop/VDD     1.6571 % (at most 3), 11.6 mV
   ir drop/VSS     1.8654 % (at most 3), 13.1 mV
   port_skew/func/FF/clk  0.022714 ns (at most 0.037035), u_egress.smp_data[231]$_DFFE_PP_/CLK

The project's checks ran after it in the same build. Two of them failed, so ``make signoff`` ended
with exit status 2:

.. code-block:: text

   chain 0: 3305 flops, 64 bits checked, 0 wrong   (and the other 15 chains; chain 15: 57 flops)
   xreset on the RTL: pass
   xreset on build/color_decoder/vt/color_decoder.v: pass
   clk, ss: 49617 sinks, arrival 348.8 to 398.3 ps, skew 49.5 ps (limit 60)
   clk port registers, ss: 1602, arrival 364.0 to 391.3 ps, spread 27.3 ps (limit 30)
   clk, ff: 49617 sinks, arrival 227.0 to 266.0 ps, skew 39.0 ps (limit 60)
   clk port registers, ff: 1602, arrival 233.9 to 266.0 ps, spread 32.1 ps (limit 30)
   SKEW FAIL: 1 figures over their limits at ff
   SLVT PASS: 6.04% of cells, limit 35.0%
   FIGURE idle_power_mw 1.877
   FIGURE workload_power_mw 136.679
   FIGURE idle_power_pct 1.37
   RULES PASS
   VIEWS PASS                                            (abstract)
   FAIL  func SS: port slacks from the view within 0.5 ps or 1% of the view's arc: 1
   FAIL  func FF: port slacks from the view within 0.5 ps or 1% of the view's arc: 1
   FAIL  shift SS: port slacks from the view within 0.5 ps or 1% of the view's arc: 1
   FAIL  shift FF: port slacks from the view within 0.5 ps or 1% of the view's arc: 1

The port-register spread of ``clk`` at FF is 32.1 ps against the plan's 30 ps. Sign-off's own rule
for port registers passes at every corner (22.7 ps from the mean at FF, limit 37.0 ps), and the core
skew target is met (49.5 and 39.0 ps). The ECO stage balances the port clusters on the extraction of
the routed design before its hold repair and its routing. By its own estimate it left the port
registers at 226.5 to 255.9 ps at FF, and it held back four early clusters because a buffer stage
would have made them the latest. The check reads 233.9 to 266.0 ps on the final layout. A second
balance after the ECO's routing, or a smaller delay stage for the held-back clusters, was not tried.
The miss stands in ``signoff/pending``.

The timing part of the view check misses on one port in each view, ``apb_addr[3]`` at hold, whose
port net drives two inputs of one ``AO32x1`` (tool notes, section "Timing views"). Release 1.1 had 1
and 2 misses in ``func`` and 9 and 10 in ``shift``. The row in ``signoff/pending`` was renewed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.1 (eco-18)
     - Release 1.2 (vt-2)
   * - Setup, ``func`` SS (sign-off)
     - +30.3 ps
     - +10.3 ps
   * - Hold, FF (sign-off)
     - +3.8 ps
     - +4.5 ps
   * - Core skew, SS / FF
     - 55.7 / 50.1 ps
     - 49.5 / 39.0 ps
   * - Port-register spread, SS / FF
     - 29.0 / 28.7 ps
     - 27.3 / 32.1 ps
   * - IR drop, VDD / VSS
     - 1.86% / 1.79%
     - 1.66% / 1.87%
   * - SLVT share
     - 20.45%
     - 6.04%
   * - Idle / workload power (TT)
     - 2.083 / 144.149 mW, 1.44%
     - 1.877 / 136.679 mW, 1.37%
   * - Sign-off power (workload, TT)
     - 328.68 mW
     - 321.99 mW
   * - Cell area, wire length
     - 32,805 um2, 2,626,851 um
     - 32,346 um2, 2,596,020 um
   * - Synthesized cells (sign-off count)
     - 150,076
     - 150,298

Setup is 20 ps lower than on release 1.1, because the threshold stage gives back leakage down to a
margin of 20 ps at the layout program's timer, and because the new placement left the ECO stage
with less slack (+5.5 ps against +35.7 ps). DRC ran the default draw of 165 of 825 windows, as in
release 1.1. The sign-off command's synthesized cell count (150,298) differs from the synthesis
report's (150,322) by how each counts.

In the same checkout and build folder afterwards, ``make eqcheck
EQCHECK_NETLIST=build/color_decoder/vt/color_decoder.v`` proved the final netlist equal to the RTL in
82 s, and ``bench-lanes2`` measured 16.003 samples a cycle against its goal of 15.95.
``make hold-cells`` counted 7,230 hold cells on vt-2 (4,656 on register inputs, 1,908 on scan
inputs, 524 on macro inputs, 142 elsewhere), against 6,441 on eco-18.
