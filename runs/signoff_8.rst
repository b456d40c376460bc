Closing run (signoff-8)
=======================

``signoff-8`` is ``make signoff NUM_CORES=8`` in a fresh clone of commit 6d219d0 with an empty ``build/``.
Against ``signoff-7`` it carries the ACS change of 6d219d0: the borrow out of the two low bits of each of the 28 pairwise metric differences is registered from the new metrics in the ACS stage (``u_acs.low_borrow``), and the best-state stage subtracts only the upper eight bits.
Outputs and every cycle count are unchanged (detector unit test, bench, mutants, coverage and the latency report before the run).
It also lists the reset crossings for the shift mode, which ``signoff-7``'s sign-off had failed on.

Vt recovery stopped the first attempt of the run::

    [ERROR FLW-0174] Worst setup slack fell from 0.7471800985583147 to -861.3356173859191 ps

The same session, stopped there, found no path under -50 ps with ``report_checks`` or ``find_timing_paths`` at either corner, and a fresh session on its database with its own extraction read +0.84 ps.
``worst_slack`` had kept a stale worst endpoint through some 35,000 swaps.
Commit 418f788 takes the stage's setup, hold and TNS figures from a path search instead.
The clone was brought to 418f788 and ``make signoff`` resumed there: every stage up to detailed routing kept its inputs and was skipped, and Vt recovery and everything after it ran again.
The later commits up to 418f788 add the model comparison and the detector-latency report to ``make signoff`` and change no flow stage before Vt recovery.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 4.9
     -
   * - floorplan to grid
     - 2.6
     - the frozen die, the grid's array check passing
   * - global placement, resize, detailed placement
     - 12.0, 1.1, 2.0
     -
   * - tree, tree repair
     - 3.2, 12.7
     - setup +4.3 ps on estimates
   * - global route
     - 19.8
     - no overflow (M2 at 49.5%), setup -17.9 ps and 7 endpoints under 0 after repair (``u_npbm.first``), hold +10.0 ps
   * - detailed route (12 threads)
     - 139.4
     - 14,578, 1,451, 861, 23, 2, 2 and 0 markers after passes 0 to 6; setup +0.75 ps on the flow's extraction
   * - Vt recovery
     - 8
     - 35,332 cells swapped, setup +0.84 ps, hold +11.0 ps at SS and -5.6 ps at FF on the flow's extraction, leakage at SS 1,895.5 to 1,487.4 uW

Stage slack
-----------

``scripts/stage_slack`` on each database (``runs/reports/stage_slack_signoff8_detail_place.txt``, ``..._global_route.txt``, and the routed report ``runs/reports/stage_slack_signoff8_routed.txt``), with ``signoff-7`` beside it:

.. list-table::
   :header-rows: 1

   * - stage
     - ``signoff-7``, detailed placement
     - ``signoff-8``, detailed placement
     - ``signoff-7``, global route
     - ``signoff-8``, global route
     - ``signoff-7``, routed
     - ``signoff-8``, routed
   * - error history
     - 225.6
     - 215.1
     - 252.5
     - 252.0
     - 249.8
     - 121.4
   * - path metrics
     - 168.5
     - 83.9
     - 161.4
     - 75.6
     - 117.1
     - 25.4
   * - early decision, reader 0
     - 141.6
     - 171.8
     - 122.6
     - 162.1
     - 45.2
     - 52.2
   * - early decision, reader 1
     - 130.3
     - 183.8
     - 108.6
     - 172.4
     - 19.7
     - 82.5

The routed figures are after Vt recovery (OpenRCX extraction), as ``make reports`` measures them on the final database.
The path metrics moved into the window, 92 ps lower, because the borrows give the bank logic of its own that Vt recovery can slow.
The early decision lost the two low bits of each comparison and came out 7 and 63 ps lighter, so reader 1 lies 2.5 ps over the window.
The error history's worst path is now the synchronous reset from ``u_rst_clk.rst`` (121.4 ps), and its data paths have more slack than that.
Every other judged stage lies between 0.8 ps (the newer prediction term, which is the run's worst setup path) and 80 ps.

Sign-off
--------

Fill, extraction, the GDS and every view of ``make views`` were built, each with its own check passing.
The sign-off command ended in ``SIGNOFF PASS rdch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``, with the reset crossings of the shift mode verified (``PASS  crossings    14 of 14 items passed``).
``make signoff`` then ran the project's reports, the model comparison, the scan shift and the reset simulation (below).

.. list-table::
   :header-rows: 1

   * - figure (report.json)
     - ``signoff-5``
     - ``signoff-7``
     - ``signoff-8``
   * - verdict
     - PASS
     - FAIL (crossings in shift)
     - PASS
   * - setup at SS / TT / FF (ps)
     - +15.1 / +191.4 / +258.8
     - +15.0 / +198.6 / +266.7
     - +0.8 / +228.4 / +280.1
   * - hold at SS / TT / FF (ps)
     - +23.2 / +12.0 / +5.8
     - +19.3 / +13.9 / +8.0
     - +25.6 / +15.7 / +8.5
   * - setup in shift at SS (ps)
     - +166.5 (``scan_en`` held)
     - +15.9
     - +17.8
   * - clock slew, skew, latency
     - 22.3 ps, 42.1 ps, 337 ps
     - 20.1 ps, 30.4 ps, 363 ps
     - 21.7 ps, 48.7 ps, 318 ps
   * - port skew
     - 12.2 ps
     - 17.1 ps
     - 28.0 ps
   * - logic cells, placed cells, registers
     - 54,097, 64,517, 6,345
     - 54,526, 64,825, 6,347
     - 53,859, 63,443, 6,375
   * - utilization, cell area
     - 56.7%, 8,559.9 um2
     - 57.0%, 8,602.5 um2
     - 56.4%, 8,495.2 um2
   * - power at TT (SRAMs, leakage)
     - 66.6 mW (44.0, 0.98)
     - 66.9 mW (44.0, 0.98)
     - 66.6 mW (44.0, 0.98)
   * - static IR drop (worst rail)
     - 1.14% (7.9 mV)
     - 1.14% (7.9 mV)
     - 1.13% (7.9 mV)
   * - DRC, router markers
     - 0 in 44 windows, 0
     - 0 in 44 windows, 0
     - 0 in 44 windows, 0
   * - mutants, coverage
     - 96.7% / 95.0%, 99.9% / 99.5%
     - 96.7% / 95.0%, 99.9% / 99.5%
     - 96.7% / 95.0%, 99.9% / 99.5%

Two more DRC draws on the same GDS, ``signoff run signoff/rdch.toml --only drc --seed 2`` and ``--seed 3``, each with its own ``--out``, passed (``PASS  drc          3 of 3 items passed``), so three draws of 44 of the 216 windows found no violation. The windows that the draws chose are not listed by the check, so their overlap is not known and at least 84 windows were not checked.

The 28 new registers are the borrows. The setup slack at SS is that of the newer prediction term (``u_npbm.first``), which global route had left 17.9 ps short and detailed routing brought to +0.75 ps; Vt recovery then kept it there.

Project reports
---------------

``make signoff`` ended in ``make signoff: failed: reports model-compare``. Every step ran:

- ``STAGE SLACK FAIL: 2 of 41 stages outside 0 to 80 ps at SS (0.8 to 121.4 ps)`` (``runs/reports/stage_slack_signoff8_routed.txt``)
- ``LATENCY PASS: 13, 14 and 15 edges at the newest, middle and oldest offsets`` (``runs/reports/loop_latency_signoff8.txt``)
- ``DETECTOR LATENCY PASS``: the first and the last data bit 401 cycles after their samples, ``dec_valid`` high for 158 cycles in one run (``runs/reports/detector_latency_signoff8.txt``)
- ``CLOCK REPORT PASS`` and ``CELL REPORT PASS: SLVT is 5.5% of the logic cells, at most 32%``
- ``MODEL COMPARE FAIL: 660 faults at SS and FF (optimistic 498, pessimistic 162)`` (``runs/reports/model_compare_signoff8.txt``): the timing models carry no OCV derate and one clock-to-output arc per output, so they are up to 53 ps optimistic at SS against the block (output hold of ``afe_``), and more on the ports timed by bounded delays
- ``SCAN SHIFT PASS`` (6,375 flops in 16 chains) and ``RESET SIM PASS`` at RTL and netlist level

What it decided
---------------

- The comparison split stays: the path metrics are in the window, and setup passed at every corner with the ACS word and the relative metrics on the same logic.
- The early decision of reader 1 is the next stage to fix, by 2.5 ps. A split of one bit would take less logic out of it, or a Vt or sizing ECO on its own cells could slow it. Neither was tried.
- Setup at SS is down to 0.8 ps, on the newer prediction term after global route. The next run should look at that path before detailed routing.
- The Vt recovery stage now measures with a path search, since ``worst_slack`` could not be trusted after the swaps.
- The timing models stay as ``write_timing_model`` writes them, and the integration notes tell the SoC to time the block's ports flat.
