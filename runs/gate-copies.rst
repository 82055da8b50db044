Port buffers, clock-gate copies and equivalence
===============================================

Eco-5 (commit 686a551) puts a BUFx2 behind each of the 24 inputs whose loads are not all registers
or buffers, which the sign-off command's electrical check asked for on eco-3. Nothing in the clock
tree settings changed, yet the project's skew check moved past both limits:

.. code-block:: text

   clk, ss: 49614 sinks, arrival 205.3 to 269.9 ps, skew 64.6 ps (limit 60)
   clk port registers, ss: 1602, arrival 222.1 to 269.8 ps, spread 47.7 ps (limit 30)
   clk port registers, ff: 1602, arrival 139.8 to 169.9 ps, spread 30.1 ps (limit 30)

The margins of eco-4 (54.7 of 60 ps, 27.5 of 30 ps) did not survive a small change of the netlist.

The equivalence check gave no answer within its 900 s budget on eco-5's ECO netlist, which holds
4,100 copies of the root clock gates, and found no pairing for most registers. Letting the check take
gate copies as such, or clock gates as enables, did not help (tools/README.rst). Eco-6 (commit
05952b1) builds the tree without copies of the root gates. The check then proves the ECO netlist
equal to the RTL in 60 s, and setup after the ECO improves from +22.0 to +33.6 ps, but skew stays
over its limits:

.. code-block:: text

   clk, ss: 49614 sinks, arrival 207.5 to 269.8 ps, skew 62.3 ps (limit 60)
   clk port registers, ss: 1602, arrival 208.3 to 263.9 ps, spread 55.6 ps (limit 30)
   clk port registers, ff: 1602, arrival 131.7 to 166.3 ps, spread 34.6 ps (limit 30)

The arrivals by unit at SS show one branch apart from the rest. The ingress registers arrive about
30 ps before everything else, while the lanes, the anchor store and the egress lie together:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - ``u_ingress.hold_data``
     - 256
     - 209.0
     - 216.4
     - 222.6
   * - ``u_ingress.pin_data``
     - 512
     - 215.4
     - 221.4
     - 229.3
   * - ``g_lane[*].u_lane.buffer``
     - 8,128
     - 229.2
     - 248.7
     - 268.6
   * - ``g_lane[*].u_lane.rows``
     - 16,384
     - 226.5
     - 247.1
     - 269.8
   * - ``u_egress.smp_data``
     - 1,024
     - 242.0
     - 254.1
     - 263.9

The clock path to an ingress register passes the ingress root gate, one buffer, an enable gate and
one leaf buffer; the path to an egress output register passes the egress root gate, three buffers, an
enable gate and two buffers. The tree builder balances the two to within 30 ps on placement
estimates, and routing then leaves the short ingress branch about 30 ps early. Two trials on eco-6
made skew worse and were not kept: evening out the routed tree again in the ECO stage (its round was
taken back at 76.8 ps) and moving the seven root gates to the core centre before the tree is built
(76.4 ps of skew, 62.1 ps of spread, setup +17.3 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-4
     - eco-5
     - eco-6
   * - Core skew, SS / FF (ps)
     - 54.7 / 34.8
     - 64.6 / 41.1
     - 62.3 / 40.8
   * - Port-register spread, SS / FF (ps)
     - 27.5 / 15.9
     - 47.7 / 30.1
     - 55.6 / 34.6
   * - Setup / hold after the ECO (ps)
     - +22.5 / +5.2
     - +22.0 / +4.9
     - +33.6 / +7.1
   * - Equivalence to the RTL
     - not run
     - no answer in 900 s
     - proved in 60 s
   * - Cells after the ECO
     -
     - 206,126
     - 204,734

Eco-6 is the layout that the whole sign-off run judges (run record "Sign-off on eco-6"). Skew and
the port-register spread stay open in signoff/pending. A delay at the root gate of an early branch,
sized from the routed arrivals, was written for the ECO stage and tried on the eco-7 layout. The
layout program's own timing put every root-gate branch within 6 ps of the core mean, so it inserted
nothing, while the project's check with OpenSTA on the same layout read 83.2 ps of skew. The code was
taken out again. A fix has to work from OpenSTA's arrivals after routing.
