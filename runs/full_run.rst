Full runs from a clean checkout (route-a, signoff-1)
===================================================

Both runs start from an empty ``build/`` in a fresh clone and run ``make final`` at 8 threads.
``route-a`` started from commit 58ac0dd, with the routing, fill and final scripts of abbaa1d taken in before those stages began.
``signoff-1`` started from commit fb5da16, whose power grid and scan stitching differ from ``route-a``:

- The views' abstract check found the M7 straps 16 nm from the wire of the reserved track beside them, where the rules want 32 nm, because pdngen's offset places a strap's centre and the power stage had subtracted half a width. The straps now sit on their tracks.
- Chain ends are the ungated flops nearest each run's ends, in place of the first and last ungated flops along the run.

Neither change moves the figures before routing by more than a few ps, and the two runs read alike up to global route.
Only the M7 straps differ in the grid, and they do not reach the layers that the router found crowded.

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

Detailed routing took far longer than the 50 minutes that we expected for this size.
``route-a`` was stopped after 131 minutes, still routing, to free memory and cores for ``signoff-1`` and the CI rehearsal.
``signoff-1`` read as follows (from the make log; the stage's own log is written only at its end):

.. list-table::
   :header-rows: 1

   * - iteration
     - minutes
     - violations at its end
   * - 0
     - 39
     - 10,342
   * - 1
     - 53
     - 1,611 (2,023 with rechecks)
   * - 2
     - running at this commit
     -

Both runs shared the 15 cores at 8 threads each, with 20 to 23 GB each, until ``route-a`` stopped, which slowed both.
After the first iteration the markers were mostly on M2 and M3::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   EOL                  0    192      0      7      0      8      0      0      0
   Metal Spacing       27     40      0    223      0     16      0      4      0
   Recheck             15    212      0    173      0     24      0      0      0
   Short                0     85      2     38      0      0      0      0      0
   eolKeepOut           0    855      0     47      0     28      0      0      0

Global route had put 42% of M2's capacity and 29% of M3's in use, against under 5% on M5 to M7, with one adjustment of 0.25 on every layer.
The router spends its time on M2's end-of-line rules, so the next run should reserve more of M2 and M3 at global route (as the closing notes found for crowded lower layers), move wires up to the lightly used M4 to M6, and judge the change at global route before starting another detailed route.
What remains open from these runs is in ``signoff/pending``.
