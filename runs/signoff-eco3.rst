Sign-off on eco-3
=================

A whole run of the sign-off command (``signoff run signoff/color_decoder.toml -j 3``) on the eco-3
layout passed its first checks and was then stopped by the kernel's out-of-memory killer 55 minutes
in, with the command's own process at 14.6 GB and about 41 GB of the machine's 47 GB in use:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   FAIL  equiv        5 of 6 items passed
         fail registers: 47702 of 49653 registers' next states differ from the synthesised netlist
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  rtl          5 of 6 items passed
   Out of memory: Killed process 14335 (python3) anon-rss:14628312kB

The equivalence failures had one cause. The layout joins the test enable of every clock gate that
synthesis inferred to ``scan_en`` or ``test_mode``, while the configuration held only ``scan_en`` at 0
in the comparison. With ``test_mode`` at 1, a register behind such a gate loads in every cycle in the
final netlist but not in the synthesized one. Holding ``test_mode`` at 0 as well, separate runs on the same layout passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 151 s
   PASS  rtl          6 of 6 items passed, 455 s

A run of the timing group on the same layout followed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 21 ports meet logic with no buffer or pad between: apb_addr[10], ...
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed

Gate simulation, mutants (in this run), power, IR drop, DRC, LVS, the routing check, the goals and the
record were not judged. Of DRC, 11 of 165 windows had finished when the run was stopped, which is too
few to tell whether their markers are of the classes that a stock block also shows. The size of the
design (150,100 synthesized cells, 170,368 placed before the clock tree) is the cause.
Signing off the lane as its own partition, four copies under a small top, would keep each run
within the machine.
