Runs
====

Each row is one run of the flow at full size (LANES = 4), at the commit named. Timing is the layout
program's own analysis at SS with 5% derates, the clock uncertainty and, from the clock tree on,
propagated clocks. WNS and TNS are setup, in ps and ns. Hold is the worst hold slack in ps. Overflow is
the global router's, and DRC the detailed router's count. Area is standard-cell area over the core.
Cells are those of the synthesized netlist, or of the ECO netlist without fill, decap and tap cells.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 9 9 8 9 8 13 10

   * - Run
     - Stage
     - Commit
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Cells
   * - synth-1
     - synthesis
     - ebf9313
     - -221
     - -113.9
     -
     -
     -
     - 45,106 um2
     - 132,711
   * - place-1
     - detailed placement
     - c17ef98
     - -158.1
     - -442.7
     -
     - none
     -
     - 69%
     -
   * - place-2
     - detailed placement
     - 40c07ee
     - -34.9
     - -1.08
     -
     - none
     -
     - 69%
     - 132,845
   * - route-1
     - detailed routing
     - af1743e
     - -9.5
     - -0.24
     - -15.5
     - none
     - 0
     - 73%
     -
   * - synth-2
     - synthesis
     - d40476b
     - -94
     -
     -
     -
     -
     - 47,741 um2
     - 150,100
   * - place-3
     - detailed placement
     - d40476b
     - +31.5
     - 0
     -
     - none
     -
     - 69%
     -
   * - cts-3
     - clock tree
     - d40476b
     - -27.1
     - -2.24
     - +5.0
     -
     -
     - 73%
     -
   * - route-3
     - detailed routing
     - d40476b
     - +26.2
     - 0
     - -5.0
     - none
     - 0
     - 74%
     -
   * - eco-3
     - routed ECO
     - d40476b
     - +26.2
     - 0
     - +5.4
     - none
     - 0
     - 75%
     -
   * - eco-4
     - routed ECO
     - 1bf21a3
     - +22.5
     - 0
     - +5.2
     - none
     - 0
     - 75%
     -
   * - eco-5
     - routed ECO
     - 686a551
     - +22.0
     - 0
     - +4.9
     - none
     - 0
     - 74%
     - 206,126
   * - eco-6
     - routed ECO
     - 167d885
     - +33.6
     - 0
     - +7.1
     - none
     - 0
     - 73%
     - 204,734
   * - eco-7
     - routed ECO
     - 29f0c36
     - +17.2
     - 0
     - +6.0
     - none
     - 0
     - 73%
     - 204,770
   * - eco-8
     - routed ECO
     - 9a36d06
     - +17.2
     - 0
     - +6.0
     - none
     - 0
     - 73%
     - 204,780
   * - eco-9
     - routed ECO
     - 9191d2b
     - +11.4
     - 0
     - +7.1
     - none
     - 0
     - 72%
     -
   * - eco-10
     - routed ECO
     - trial
     - +11.4
     - 0
     - +7.1
     - none
     - 0
     - 72%
     -
   * - eco-11
     - routed ECO
     - trial
     - +11.4
     - 0
     - +7.1
     - none
     - 0
     - 72%
     -
   * - eco-12
     - routed ECO
     - 596f387
     - +11.4
     - 0
     - +7.1
     - none
     - 0
     - 72%
     - 188,587
   * - eco-13
     - routed ECO
     - trial
     - +11.4
     - 0
     - +7.1
     - none
     - 0
     - 72%
     - 188,587
   * - eco-14
     - routed ECO
     - 9f88f47
     - +11.6
     - 0
     - +7.1
     - none
     - 0
     - 72%
     - 188,587
   * - eco-15
     - routed ECO
     - trial
     - +15.4
     - 0
     - +5.4
     - -
     - 0
     - 72%
     - -
   * - eco-16
     - routed ECO
     - trial
     - +36.2
     - 0
     - +5.7
     - -
     - 0
     - 72%
     - -
   * - eco-17
     - routed ECO
     - trial
     - +35.0
     - 0
     - +3.9
     - -
     - 0
     - 72%
     - -
   * - eco-18
     - routed ECO
     - 48fd9ed
     - +35.7
     - 0
     - +4.1
     - -
     - 0
     - 72%
     - 182,063
   * - eco-19
     - routed ECO
     - trial
     - -38.3
     - -0.04
     - -0.0
     - -
     - 0
     - 72%
     - -
   * - eco-20
     - routed ECO
     - trial
     - +35.4
     - 0
     - +4.1
     - -
     - 0
     - 72%
     - -
   * - vt-1
     - threshold swaps
     - 1d0be70
     - +19.4
     - 0
     - +4.1
     - -
     - -
     - 72%
     - 182,063
   * - eco-21
     - routed ECO
     - 8aada33
     - +5.5
     - 0
     - +5.5
     - -
     - 0
     - 71%
     - 183,457
   * - vt-2
     - threshold swaps
     - 8aada33
     - +5.3
     - 0
     - +5.5
     - -
     - -
     - 71%
     - 183,457
   * - balance-1
     - port-cluster balance
     - cc31c2d
     - -
     - -
     - -
     - -
     - -
     - 71%
     - 183,457
   * - vt-3
     - threshold swaps
     - cc31c2d
     - +5.3
     - 0
     - +5.5
     - -
     - -
     - 71%
     - 183,457

Synthesis rows give the synthesis program's own estimate of the miss, before placement. The skew and
spread figures of the records up to eco-8 come from the skew check before it read its extraction, so
they time every wire as zero (see `skew-and-hold.rst`). The records
below describe the runs that decided something. Eco-10 and eco-11 were trials of the port-register
step of the ECO stage that were not committed, and eco-13 the same layout as eco-12 with the trunk nets
shared between the route and ECO stages. Eco-15 to eco-17, eco-19 and eco-20 were trials of the hold
repair, the chain order, the clock steps of the ECO stage, locked port buffers and power recovery
(run record ``hold-recovery.rst``); their overflow was not read. Balance-1 is the balance stage on
eco-21, which changes only the thresholds of ten clock drivers and is not timed by the layout program.

- `synthesis-size.rst`: the first synthesis and the decision on ``LANES``
- `placement-timing.rst`: placed timing from -158 ps to +31.5 ps
- `routed-eco.rst`: the first routed run with its ECO
- `clock-tree.rst`: clock skew, port-register spread and trunk layers from eco-3 to eco-4
- `signoff-eco3.rst`: the sign-off runs on eco-3
- `gate-copies.rst`: port buffers, root-gate copies against the equivalence check, and skew on eco-5 and eco-6
- `signoff-eco6.rst`: the first whole sign-off run, on eco-6, and the checks of its fixes on eco-7 and eco-8
- `skew-and-hold.rst`: the skew check's missing wires, scan order by cluster, and the port-register step of the ECO stage, eco-8 to eco-12
- `bump-grid.rst`: the bump grid's alignment to the block, and the IR drop from eco-8 to eco-12
- `signoff-eco14.rst`: the whole sign-off run on eco-14 from a clean checkout, SIGNOFF PASS
- `handoff-views.rst`: the abstract and the timing views of eco-14 against the layout and the block's own timing
- `release-1.0.rst`: the release run of `make signoff` on commit 330cc08, SIGNOFF PASS, its project checks and the DRC windows of two draws
- `hold-recovery.rst`: hold cells from 15,170 to 6,441, port buffers, the chain order by hold cost and the ECO's clock balance on OpenROAD's extraction, eco-15 to eco-20
- `release-1.1.rst`: the release run of `make signoff` on commit f7d1f7e, SIGNOFF PASS, its project checks and the figures that moved since release 1.0
- `leakage-recovery.rst`: the threshold swaps after the ECO stage, standard-cell leakage from 0.910 to 0.462 mW on eco-18 (vt-1)
- `register-handshake.rst`: two faults of the register handshake after a reset, their mend and tests, and the layout of the mended RTL (eco-21, vt-2)
- `release-1.2.rst`: the release run of `make signoff` on commit d8b6093, SIGNOFF PASS, the port-register spread at FF and the view check missed, and the figures that moved since release 1.1
- `port-balance.rst`: the port-register spread at FF from 32.1 to 28.8 ps by a balance of the port clusters after the ECO's routing (balance-1, vt-3)
- `release-1.3.rst`: the release run of `make signoff` on commit cc31c2d, SIGNOFF PASS, every project check passing but the timing part of the view check
