Clock tree: skew, port registers and trunk layers
=================================================

On eco-3 the project's skew check and rule report missed three targets:

.. code-block:: text

   clk, ss: 49614 sinks, arrival 217.1 to 301.4 ps, skew 84.4 ps (limit 60)
   clk port registers, ss: 1602, arrival 250.7 to 301.0 ps, spread 50.4 ps (limit 30)
   clk port registers, ff: 1602, arrival 156.4 to 188.2 ps, spread 31.8 ps (limit 30)
   Trunk wire off M6 and M7 beyond pin access (1.0 um): 2

Skew was 84 ps at SS but 48 ps at FF, so the tree was balanced at one corner and spread at the
other. The clock gates in the core tree had mixed thresholds, about 3,600 LVT, 330 RVT and 1,100 SLVT,
from synthesis and from the tree builder's gate copies, while every tree buffer was SLVT. Their delays
scale differently from FF to SS. The clock-tree stage now moves every clock gate to its SLVT version
before the tree is built and keeps the other thresholds off clock gates in later stages. The trunk
pieces below M6 were short runs where the router reached a trunk via stack. The route stage now lists
the 188 trunk nets, from the clock ports through buffers and root gates to the cluster drivers, and
holds them to M6 and M7.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-3
     - eco-4
   * - Core skew, SS / FF (ps)
     - 84.4 / 48.4
     - 54.7 / 34.8
   * - Port-register spread, SS / FF (ps)
     - 50.4 / 31.8
     - 27.5 / 15.9
   * - Trunk wire off M6 and M7
     - 2 pieces
     - 0
   * - Setup / hold after the ECO (ps)
     - +26.2 / +5.4
     - +22.5 / +5.2

Holding the trunks to M6 and M7 cost about 33 ps of setup in trial runs; the worst path at eco-4 is
``u_egress.merge_data[0][926]`` at +22.5 ps. Routing the trunks first, setting the clock wires' RC to
the routed mix and evening out the routed tree in the ECO stage were tried and changed nothing or made
skew worse. Keeping the root gates from being copied made it much worse (108 ps). Margins are thin:
27.5 of 30 ps for the port registers and 54.7 of 60 ps for skew at SS. Eco-4 has not been through the
sign-off command.
