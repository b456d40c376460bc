Closing run (signoff-7)
=======================

``signoff-7`` is ``make signoff NUM_CORES=8`` in a fresh clone of commit 5a3f79b with an empty ``build/``.
Against ``signoff-5`` it carries:

- the TED's newest term formed from the unregistered early decision in the best-state stage (commit 7d1a56d), with the detector's banks as in ``signoff-5``;
- the grid of commit 076aaf7, whose M8 pairs stop at the last one that fits under the north edge, so no via repair follows the route (run ``grid-edge``);
- the shift SDC of commit 54b93be, with ``scan_en`` timed in shift mode;
- the locked limits with the ``die_area_um2`` goal and the cells ceiling of 108,000.

It is the third closing candidate. The first two moved the older prediction products into the error history and missed the clock (`closing_a`_).
It built every stage, view and report, and its sign-off failed on one check, ``crossings``, in the shift mode.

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

Sign-off
--------

Fill, extraction, the GDS and every view of ``make views`` were built, each with its own check passing (the shift SDC view with ``scan_en`` free, 166 ports with budgets).
The sign-off command ended in ``SIGNOFF FAIL rdch (not signed off): 26 passed; failed: crossings``::

    FAIL  crossings    10 of 11 items passed, 316 s
            fail unlisted/shift: 3 crossings with no [[crossing]] entry: presetn (asynchronous) to
            u_rst_pclk.first_stage (pclk), rst_n (asynchronous) to u_rst_clk.first_stage (clk),
            u_rst_pclk.rst (pclk) to u_cdc.u_prst_sync.first_stage (clk).

The three reset entries of ``signoff/rdch.toml`` named the ``func`` mode only.
With ``scan_en`` free in shift since commit 54b93be, the search of that mode reaches both reset pins and the pclk reset's synchronizer into clk.
Commit 6d219d0 lists the same three crossings for ``shift``, with the same scheme.
``signoff run --only crossings`` with those entries passed 14 of 14 items on this run's netlist, with the reset structure verified in both modes.
The early runs of CI do not search crossings, because they need the final netlist, so this showed only here.

``make signoff`` then ran the project's reports, the scan shift and the reset simulation. Every one passed except the stage-slack report:

- ``STAGE SLACK FAIL: 2 of 41 stages outside 0 to 80 ps at SS (15.0 to 249.8 ps)``, as above
- ``LATENCY PASS: 13, 14 and 15 edges at the newest, middle and oldest offsets``
- ``CLOCK REPORT PASS``, ``CELL REPORT PASS: SLVT is 5.1% of the logic cells, at most 32%``
- ``SCAN SHIFT PASS`` (6,347 flops in 16 chains) and ``RESET SIM PASS`` at RTL and netlist level

Figures against signoff-5
-------------------------

.. list-table::
   :header-rows: 1

   * - figure (report.json)
     - ``signoff-5``
     - ``signoff-7``
   * - setup at SS / TT / FF (ps)
     - +15.1 / +191.4 / +258.8
     - +15.0 / +198.6 / +266.7
   * - hold at SS / TT / FF (ps)
     - +23.2 / +12.0 / +5.8
     - +19.3 / +13.9 / +8.0
   * - setup in shift at SS (ps)
     - +166.5 (``scan_en`` held)
     - +15.9 (``scan_en`` free)
   * - clock slew, skew, latency
     - 22.3 ps, 42.1 ps, 337 ps
     - 20.1 ps, 30.4 ps, 363 ps
   * - port skew
     - 12.2 ps
     - 17.1 ps
   * - logic cells, placed cells, registers
     - 54,097, 64,517, 6,345
     - 54,526, 64,825, 6,347
   * - utilization, cell area
     - 56.7%, 8,559.9 um2
     - 57.0%, 8,602.5 um2
   * - power at TT (SRAMs, leakage)
     - 66.6 mW (44.0, 0.98)
     - 66.9 mW (44.0, 0.98)
   * - static IR drop (worst rail)
     - 1.14% (7.9 mV)
     - 1.14% (7.9 mV)
   * - DRC, router markers
     - 0 in 44 windows, 0
     - 0 in 44 windows, 0
   * - timed endpoints, excepted endpoints
     - 26,650, 1,980
     - 33,177, 4,830

The timed and excepted endpoints grew because ``scan_en`` is now timed in shift, where its paths into pclk fall under the bounded delay of that crossing.

What it decided
---------------

- The early decision is inside the window, so the TED move of 7d1a56d stays.
- The path metrics are over the window with a balanced ACS: their worst path is 117.1 ps, while the ACS word (``u_acs.word``, into the SRAMs) and the relative metrics bind the shared adders and comparisons at 16.3 and 18.6 ps, measured on this database with its extraction. Vt recovery cannot slow cells that those paths share. Commit 6d219d0 moves the borrow out of the two low bits of each pairwise metric comparison from the best-state stage into the ACS stage, where it is formed from the new metrics after the select, so that the path-metric bank gets logic of its own.
- The error history stays as in ``signoff-5`` (three attempts recorded).
- The shift-mode reset crossings are listed (commit 6d219d0).

.. _closing_a: closing_a.rst
