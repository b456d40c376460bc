Closing run of the sector control mend (signoff-12)
===================================================

``signoff-12`` is ``make signoff NUM_CORES=8`` in the clone of ``signoff-10`` at commit c2a7c83: the RTL of 77d2b33 (the sector control's abort and gate-reset mend and the declaration fix), the vectors of 1b8007f, Vt recovery's port-path repair of 1d2d445, and the repair at global route aiming at 70% of each slew limit.
Synthesis to the tree's repair came from ``signoff-11``, which ran them at 77d2b33. Their inputs were unchanged, so ``scripts/run_stage`` kept them, and every stage from global route on ran once.
The earlier runs of the mend are recorded in ``runs/signoff_10.rst``.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, in ``signoff-11``
     - 174
   * - global placement, resize, detailed placement, in ``signoff-11``
     - 385, 36, 58
   * - tree, tree repair, in ``signoff-11``
     - 83, 374
   * - global route
     - 553
   * - detailed route (12 threads)
     - 2,752
   * - Vt recovery, fill, final
     - 233, 32, 92
   * - GDS, views (six sessions)
     - 11, 267
   * - sign-off command
     - about 640

Global route repaired 21 nets over 70% of their slew limit with 33 buffers and ended at -0.66 ps of setup (TNS -1.2 ps), with no overflow.
The router's markers after passes 0 to 5 were 14,276, 1,498, 828, 26, 3 and 0.
Vt recovery needed two repair passes (134 swaps taken back) and left setup at +15.0 ps, with leakage at SS from 1,860.4 to 1,455.7 uW and no slew violation on the flow's extraction.

Sign-off
--------

``SIGNOFF PASS rdch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`` (``build/signoff/rdch/report.json``).

.. list-table::
   :header-rows: 1

   * - figure (report.json)
     - ``signoff-9``
     - ``signoff-12``
   * - setup at SS / TT / FF (ps)
     - +0.8 / +228.4 / +280.1
     - +15.0 / +223.1 / +285.6
   * - hold at SS / TT / FF (ps)
     - +25.6 / +15.7 / +8.5
     - +23.6 / +14.2 / +8.1
   * - setup and hold in shift at SS (ps)
     - +17.8, +25.6
     - +26.7, +23.6
   * - clock slew, skew, latency
     - 21.7 ps, 48.7 ps, 318 ps
     - 24.4 ps, 30.3 ps, 315 ps
   * - port skew
     - 28.0 ps
     - 17.5 ps
   * - synthesized, logic and placed cells
     - 57,448, 53,859, 63,443
     - 58,156, 54,534, 64,796
   * - utilization, cell area
     - 56.4%, 8,495.2 um2
     - 57.1%, 8,624.3 um2
   * - wire length
     - 273,710 um
     - 273,545 um (M2 77,399, M3 104,747, M4 65,502, M5 20,097, M6 4,209, M7 1,591)
   * - power at TT (SRAMs, leakage)
     - 66.6 mW (44.0, 0.98)
     - 66.7 mW (44.0, 0.98)
   * - static IR drop (worst rail)
     - 1.13% (7.9 mV)
     - 1.13% (7.9 mV)
   * - coverage, mutants
     - 99.9% and 99.5%; 96.7% and 95.0%
     - 99.9% and 99.5%; 96.7% and 95.0% (survivors 31 and 107)
   * - DRC, router markers
     - 0 in the windows of the sign-off draw, 0
     - 0 in the windows of the sign-off draw, 0

The bench, its gate-level runs on the synthesized and the final netlist, and the equivalence of RTL and netlists passed with the twelve runs of 1b8007f, among them the replay-end cases of ``replay`` and the held-gate cases of ``reset_clk``.

Project reports
---------------

``make signoff`` ended in ``make signoff: failed: reports model-compare``. Every step ran:

- ``STAGE SLACK FAIL: 1 of 41 stages outside 0 to 80 ps at SS (15.0 to 217.6 ps)`` (``runs/reports/stage_slack_signoff12_routed.txt``): the error history at 217.6 ps, whose worst path is again the synchronous reset from ``u_rst_clk.rst``. The early decisions read 48.9 and 44.8 ps, inside the window, where ``signoff-9`` had reader 1 at 82.5 ps.
- ``LATENCY PASS: 13, 14 and 15 edges at the newest, middle and oldest offsets`` (``runs/reports/loop_latency_signoff12.txt``)
- ``DETECTOR LATENCY PASS`` (``runs/reports/detector_latency_signoff12.txt``)
- ``CLOCK REPORT PASS`` and ``CELL REPORT PASS: SLVT is 4.4% of the logic cells, at most 32%`` (LVT 41.5%, RVT 54.1%)
- ``MODEL COMPARE FAIL: 8 faults at SS and FF (optimistic 6, pessimistic 2)`` (``runs/reports/model_compare_signoff12.txt``): the six setup checks of ``scan_out[13]`` to ``scan_out[15]`` from ``scan_en`` of ``signoff-9`` (185.8 ps optimistic at SS, 112.4 at FF), and the setup of ``scan_en`` itself, 30.0 ps pessimistic at both corners. Every other check agrees within 0.01 ps.
- ``SCAN SHIFT PASS`` and ``RESET SIM PASS`` (RTL and synthesized netlist)

What it decided
---------------

- The sector control mend is carried to a signed-off layout. Its figures replace those of ``signoff-9`` in the README.
- The error history stays the one stage outside the window, now at 217.6 ps, with its three recorded attempts. The stage-slack row of ``signoff/pending`` carries the new figures.
- The model comparison keeps its ``scan_en`` faults and gains the pessimistic pair, all in mode ``func`` with ``scan_en`` free.
- DRC was drawn once (the sign-off's own draw); the extra seeds of ``signoff-9`` were not run on this layout.
