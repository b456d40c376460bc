Full runs from a clean checkout (route-a, signoff-1)
===================================================

Both runs start from an empty ``build/`` in a fresh clone and run ``make final`` at 8 threads.
``route-a`` started from commit 58ac0dd, with the routing, fill and final scripts of abbaa1d taken in before those stages began.
``signoff-1`` started from commit fb5da16, whose power grid and scan stitching differ from ``route-a``:

- The views' abstract check found the M7 straps 16 nm from the wire of the reserved track beside them, where the rules want 32 nm, because pdngen's offset places a strap's centre and the power stage had subtracted half a width. The straps now sit on their tracks.
- Chain ends are the ungated flops nearest each run's ends, in place of the first and last ungated flops along the run.

Neither change moves the figures before routing by more than a few ps, and the two runs read alike up to global route.

Figures
-------

Setup and hold in ps at the flow's estimates (placement parasitics up to the tree's repair, global-route parasitics at global route), with the SDC's derates and uncertainties.
Hold is the worse of SS and FF.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - cell area (um2)
     - utilization
   * - detailed placement
     - -28.5
     - -1,073
     - -13.6
     - 10,504
     - 54%
   * - clock tree, before repair
     - -65.8
     - -10,418
     - -73.4
     - 10,825
     - 55%
   * - clock tree, repaired
     - +5.2
     - 0
     - +8.9
     - 11,125
     - 57%
   * - global route, repaired
     - -0.95 (``route-a`` -0.98)
     - -2.4 (``route-a`` -4.2)
     - +10.0
     - 11,139
     - 57%

The figures are those of ``signoff-1``. Cell area counts standard cells and macros; utilization is over the core.

- Scan stitching costs 5 ps of WNS at detailed placement against the unstitched trial (-23 ps), with a buffer between each chain's last flop and its port wire.
- The tree's repair inserted 3,965 hold buffers (1,605 on the unstitched trial). The shift paths from each QN to the next SI account for the difference, and the total stays within the 4,000 that the design review budgeted.
- The delay buffers ahead of the clock gates took 89 and 5 buffers in two passes.
- Global route left no overflow (M2 42%, M3 29%, M4 13%, M5 and above under 5%), and its repair added 23 buffers and 104 hold buffers.
- The cell report on the global-route database gives 64,272 logic cells, SLVT 7.5%, and 56.4% utilization with macros (50.1% without).
- The stage-slack report on that database (placement estimates) finds 16 of 41 stages outside 0 to 80 ps. The negative ones lie within 11 ps of zero and the repair at global route already moved them. The stages over 80 ps are the interpolator sum of reader 1 (94 ps), tap 7 of reader 0's chain (86 ps), the error history (166 ps), the path metrics (169 ps) and the early decision (328 ps).

Detailed route
--------------

Detailed routing ran for more than two hours in both runs, against about 50 minutes that we expected for this size, and neither had finished when this record was written.
Both ran at once on 15 cores with 20 to 22 GB each.
What remains open from these runs is in ``signoff/pending``.
