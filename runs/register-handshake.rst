Register handshake after a reset
================================

Two faults of the register crossing between ``pclk`` and ``clk`` were found in the RTL of release
1.1 by directed cases in simulation. Neither loses decoded data.

The first is in the ``pclk`` side. Its synchronizers reset to values that stand for the core's
state, and the synchronizer of the core's reset state resets to 1. For the first two ``pclk`` edges
after an APB reset, an access that needs the core therefore ended with ``apb_slverr`` and data 0
with the core running, and a ``STATUS`` W1C was not done. The interface requires an access set up
in the first cycle after ``presetn`` rises to complete normally.

The second is in the core. A core reset clears ``acknowledge`` and the request synchronizer while
``request`` may still be high. After a one-cycle reset the core answered a read a second time and
rewrote ``read_value`` five ``clk`` cycles after the reset edge, while the ``pclk`` side, deciding on
synchronizer outputs loaded before the reset, could load ``apb_rdata`` from it in that cycle. The
32 flops could then take a mix of the count before the reset and the count after it.

Fix
---

Commit 8aada33. Each domain marks with a two-stage register when its synchronizer outputs hold real
samples, and takes no decision from them before. The ``pclk`` side holds an access that needs the
core and stays at rest until then. After a reset the core answers no request until it has sampled
``request`` low, and until then reports itself in reset to the ``pclk`` side: ``core_in_reset`` is
now the core register ``u_core.in_reset``, no longer the synchronized reset. The crossing waivers
name it. The design grew by five flops (two in the ``pclk`` domain, three in the core).

Two directed runs were added from the specification. ``apb_release`` sets up a ``TILES`` read, a
``STATUS`` read and a ``STATUS`` W1C in each of cycles 1 to 5 after ``presetn`` rises, after APB
resets of one to three edges. ``answer_reset`` aims a one-cycle core reset at a ``TILES`` read that
the core has answered, at eight offsets after the ``pclk`` side's first acknowledge sample, watches
``read_value`` up to the load of ``apb_rdata``, and fails if an aim misses.

.. code-block:: text

   previous RTL (786f35d)
   apb_release: read of 008 set up in cycle 1 after presetn rose, 2 edges low: apb_slverr, data 00000000
   apb_release: write of 004 ... cycle 1 ...: STATUS: read 00000101, expected 00000100
   BENCH FAIL: 20 checks failed
   answer_reset: read_value changed 1 times between the acknowledge sample at 243.217 ns and the load of apb_rdata at 263.217 ns, first at 247.865 ns
   BENCH FAIL: 16 checks failed

   8aada33
   apb_release: BENCH PASS (15 accesses complete normally, 15 to 11 wait states)
   answer_reset: BENCH PASS (8 of 8 aims hit, read_value held, every read returns the count before the reset)

The twelve sign-off runs and the three older directed runs pass on both. The mix of bits itself
cannot be shown in a zero-delay simulation, so ``answer_reset`` checks its cause.

Layout
------

The RTL change moves every placement, so the flow was run again from synthesis on commit 8aada33
(eco-21, and vt-2 after the threshold stage). Synthesis gives 150,322 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - eco-18 / vt-1
     - eco-21 / vt-2
     - Source
   * - Setup at the ECO stage, SS
     - +35.7 ps
     - +5.5 ps
     - layout program
   * - Hold at the ECO stage
     - +4.1 ps
     - +5.5 ps
     - layout program
   * - Setup after the threshold stage, SS
     - +19.4 ps
     - +5.3 ps
     - layout program
   * - Router DRC, unrouted nets
     - 0, 0
     - 0, 0
     - route and ECO stages
   * - Cells swapped SLVT to LVT, LVT to RVT
     - 26,531, 32,568
     - 15,062, 19,702
     - threshold stage
   * - SLVT cells after the threshold stage (taps included)
     - 10,688
     - 11,078
     - threshold stage
   * - Sign-off setup, ``func`` SS
     - +11.8 ps
     - +10.3 ps
     - sign-off slack, ``--only slack,electrical``
   * - Sign-off hold, FF
     - +3.8 ps
     - +4.5 ps
     - sign-off slack

The worst setup path at the ECO stage is now in the egress merge (``u_egress.merge_lane[0]`` to
``u_egress.merge_data[0][27]``, +5.5 ps), with the unpacker's offset to slot bits at +6.0 ps. With
less slack left after the ECO, the threshold stage swapped 40% fewer cells. Sign-off reads the worst
path, ``smp_ready`` to a clock gate's enable, 10.3 ps above zero, 5 ps better than the layout
program's own timer, where on vt-1 it read 7.6 ps worse. The electrical check passed (13 of 13).
The whole sign-off run of this layout is the release run (run record "Release 1.2").
