Port-register balance after the ECO's routing
=============================================

Release 1.2 (vt-2) missed the plan's port-register spread of 30 ps at FF. The skew check read the
port registers of ``clk`` at 233.9 to 266.0 ps (32.1 ps), with ``u_ingress.pin_data[256]`` earliest
and ``u_egress.smp_data[231]`` latest, and 27.3 ps at SS.

Cause
-----

The ECO stage chooses its clock buffer stages from OpenROAD's extraction of the routed design, before
its own hold repair and routing. It reads the fast corner's late arrival in a session that holds both
corners, as the early arrival scaled by the derates (1.05 / 0.95). On eco-21 its log and the skew
check on the final layout read:

.. code-block:: text

   eco: 9 port clusters early, 4 more that a stage would make the latest
   eco: 10 clusters delayed by a buffer, port registers now 363.8 to 391.2 ps at SS, 226.5 to 255.9 ps at FF

   clk port registers, ss: 1602, arrival 364.0 to 391.3 ps, spread 27.3 ps (limit 30)
   clk port registers, ff: 1602, arrival 233.9 to 266.0 ps, spread 32.1 ps (limit 30)

At SS the estimate held within 0.2 ps, so the hold cells and the rerouted nets moved the clusters
little. At FF the estimate was 7.4 ps short at the earliest register and 10.1 ps at the latest, which
points at the scaled estimate (not separated further). The stage has only one delay step, a
``BUFx4`` in front of the cluster driver (16 to 23 ps at SS, 10 to 15 ps at FF), and held back four
early clusters that it would have made the latest. Nothing balanced the clusters after the ECO.

Fix
---

A new stage, balance, runs between the ECO and the threshold stage. It extracts the ECO's DEF as the
skew check does (the check's own ``routed_layout.tcl``) and times each of the 109 port clusters with
its clock driver at SLVT, LVT and RVT, one corner a session (``flow/balance_measure.tcl``). A slower
threshold is a finer step than a buffer and keeps every outline, pin and wire. On one ingress
cluster of 15 registers (driver ``clkbuf_leaf_1__052501_``, ``BUFx4``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Driver threshold
     - Arrival, SS
     - Arrival, FF
     - Setup slack, SS
     - Hold slack, FF
   * - SLVT (as routed)
     - 370.1 to 370.7 ps
     - 233.9 to 234.5 ps
     - 60.4 ps
     - 16.4 ps
   * - LVT
     - 377.3 to 377.8 ps
     - 236.5 to 237.1 ps
     - 51.4 ps
     - 16.4 ps
   * - RVT
     - 389.2 to 389.8 ps
     - 240.6 to 241.2 ps
     - 37.0 ps
     - 14.7 ps

``flow/clock_balance.tcl`` gives each cluster that starts more than the window before the latest one
at either corner the first threshold that brings it inside at both corners, ends no later than the
latest, and keeps 20 ps of setup slack at SS and 3 ps of hold slack at both corners. It takes the
narrowest window, in steps of 0.5 ps, that every cluster fits. The latest cluster at FF
(``clkbuf_leaf_0__052420_``, a ``BUFx8`` at SLVT) is already at the fastest threshold and stays
5.4 ps behind the next one. On eco-21 the stage read (commit cc31c2d, working build):

.. code-block:: text

   balance: clkbuf_leaf_18_clk BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_R
   balance: clkbuf_leaf_2__052499_ BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_L
   balance: clkbuf_leaf_1__052499_ BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_L
   balance: clkbuf_leaf_0__052499_ BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_L
   balance: clkbuf_leaf_2__052501_ BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_L
   balance: clkbuf_leaf_1__052501_ BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_R
   balance: clkbuf_leaf_0__052501_ BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_L
   balance: clkbuf_leaf_0__052502_ BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_L
   balance: clkbuf_leaf_1__052502_ BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_R
   balance: clkbuf_leaf_2__052502_ BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_R
   balance: ss port registers 363.9 to 391.3 ps, spread 27.3 ps (window 29.0)
   balance: ff port registers 237.2 to 266.0 ps, spread 28.7 ps (window 29.0)
   balance: 109 port clusters, 10 drivers on a slower threshold

The threshold stage then ran from the balanced database (vt-3). It keeps the clock cells' thresholds,
so the balance stands.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - vt-2 (release 1.2)
     - vt-3 (balance, working build)
     - Source
   * - Port-register spread, SS
     - 27.3 ps
     - 27.3 ps
     - ``make clock-skew``
   * - Port-register spread, FF
     - 32.1 ps
     - 28.8 ps (237.2 to 266.0 ps)
     - ``make clock-skew``
   * - Core skew, SS and FF
     - 49.5, 39.0 ps
     - 49.5, 39.0 ps
     - ``make clock-skew``
   * - Sign-off setup, ``func`` SS
     - +10.3 ps
     - +11.0 ps
     - sign-off slack, ``--only slack,electrical``
   * - Sign-off hold, FF
     - +4.5 ps
     - +4.5 ps
     - sign-off slack
   * - Electrical
     - 13 of 13
     - 13 of 13
     - sign-off electrical
   * - Cells swapped SLVT to LVT, LVT to RVT
     - 15,062, 19,702
     - 15,052, 19,683
     - threshold stage

The check read 0.1 ps more at FF than the stage predicted, since the stage takes each cluster's
swap alone and leaves out the small change of input capacitance on the parent net. The whole
sign-off run of this layout is the release run (run record "Release 1.3").
