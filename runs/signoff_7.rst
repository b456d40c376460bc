Closing run (signoff-7), in progress
====================================

``signoff-7`` is ``make signoff NUM_CORES=8`` in a fresh clone of commit 5a3f79b with an empty ``build/``.
Against ``signoff-5`` it carries:

- the TED's newest term formed from the unregistered early decision in the best-state stage (commit 7d1a56d), with the detector's banks as in ``signoff-5``;
- the grid of commit 076aaf7, whose M8 pairs stop at the last one that fits under the north edge, so no via repair follows the route (run ``grid-edge``);
- the shift SDC of commit 54b93be, with ``scan_en`` timed in shift mode;
- the locked limits with the ``die_area_um2`` goal and the cells ceiling of 108,000.

It is the third closing candidate. The first two moved the older prediction products into the error history and missed the clock (`closing_a`_).
The run had finished detailed routing when this record was written, so it holds the figures up to there.

Flow so far
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 5
     - 58,171 cells with buffers (57,767 in ``signoff-5``)
   * - floorplan to grid
     - 2.4
     - the frozen die, the grid's array check passing
   * - global placement, resize, detailed placement
     - 11.7, 1.4, 2.0
     -
   * - tree, tree repair
     - 3.1, 11.2
     - 4,215 hold buffers (3,757), setup +15.7 ps on estimates
   * - global route
     - 16.1
     - no overflow (M2 at 50.2%), setup -1.8 ps and hold +10.0 ps after repair (0 and +9.9 in ``signoff-5``)
   * - detailed route (12 threads)
     - 133.4
     - 14,474, 1,609, 1,030, 56 and 0 markers after passes 0 to 4 (14,219, 1,429, 919, 22 and 0 in ``signoff-5``); pass 4 alone took 25 minutes (1.2 in ``signoff-5``)

Stage slack before routing
--------------------------

``scripts/stage_slack`` on the global-route database (``runs/reports/stage_slack_signoff7_global_route.txt``), with estimated wires and the built tree, puts 6 of 41 stages outside 0 to 80 ps.
The early decision now counts as two stages, one for each reader's newest TED term with ``u_acs.early_bit``.

.. list-table::
   :header-rows: 1

   * - stage
     - ``signoff-5``, tree repair
     - ``signoff-5``, routed
     - ``signoff-7``, global route
   * - error history
     - 247.2
     - 235.9
     - 252.5
   * - path metrics
     - 189.9
     - 78.9
     - 161.4
   * - early decision (reader 0, 1)
     - 267.6
     - 222.1
     - 122.6, 108.6
   * - integrator (reader 0, 1)
     - 18.3, 171.6
     - 22.1, 24.0
     - 167.9, 163.0

Vt recovery comes after routing and took 111 ps off the path metrics, 45 ps off the early decision and 148 ps off the second integrator in ``signoff-5``.
The early decision should therefore land near 80 ps, and the error history stays far above it.

Stage slack after Vt recovery
-----------------------------

On the routed database after Vt recovery (``runs/reports/stage_slack_signoff7_routed.txt``, OpenRCX extraction), 2 of 41 stages lie outside 0 to 80 ps:

.. list-table::
   :header-rows: 1

   * - stage
     - ``signoff-5``, routed
     - ``signoff-7``, routed
   * - error history
     - 235.9
     - 249.8
   * - path metrics
     - 78.9
     - 117.1
   * - early decision (reader 0, 1)
     - 222.1
     - 45.2, 19.7
   * - integrator (reader 0, 1)
     - 22.1, 24.0
     - 29.6, 78.8
   * - every other judged stage
     - 15.3 to 78.9
     - 15.0 to 78.8

The early decision is inside the window for the first time.
The path metrics moved out of it by 38 ps with no change to the ACS, so that stage's figure depends on how far Vt recovery can slow it, and nothing has been tried on it yet.
Vt recovery swapped 36,401 cells and ended with setup +15.0 ps, hold +19.3 ps at SS and +3.4 ps at FF on the flow's extraction.

Not yet run
-----------

Fill, extraction, the GDS and every view of ``make views`` were built, each with its own check passing (the shift SDC view with ``scan_en`` free, 166 ports with budgets). At this record the sign-off command, the project reports, the scan shift and the reset simulation had not finished on this design.

.. _closing_a: closing_a.rst
