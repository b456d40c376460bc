Closing run (signoff-9)
=======================

``signoff-9`` is ``make signoff NUM_CORES=8`` in a fresh clone of commit e67865f with an empty ``build/``, on a new machine with no earlier results.
Its RTL, constraints and flow are those of ``signoff-8`` (RTL of 6d219d0, flow of 418f788); ``signoff-8`` had been resumed from Vt recovery, and this run goes through every stage once.
During detailed routing the clone was brought to commit efa5c15 and then ae98590, which change only ``flow/timing_model.tcl``, ``flow/views.mk`` and ``scripts/model_compare``.
Those files are read only by ``make views`` and ``make model-compare``, which ran after, as new ``make`` processes that read the new ``flow/views.mk``; every stage up to the final database read the files of e67865f.
The commits after ae98590 change only documents and run records.

It is the closing run of release 1.0.

It repeated ``signoff-8``
-------------------------

Every stage came out as in ``signoff-8``: setup at global route -17.87 ps (TNS -78.0 ps), the router's markers after passes 0 to 6 (14,578, 1,451, 861, 23, 2, 2 and 0), 35,332 cells swapped by Vt recovery with setup at +0.84 ps and leakage at SS from 1,895.5 to 1,487.4 uW, and ``runs/signoff.csv``, which ``--record`` writes, unchanged to the digit.
The stage-slack, loop-latency and detector-latency reports equal those of ``signoff-8`` line by line, but for the simulation time, and ``runs/floorplan_units.png`` and ``runs/routed.png``, drawn again from this run, are byte for byte the same files.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 268
   * - floorplan to grid (five stages)
     - 120
   * - global placement, resize, detailed placement
     - 465, 54, 81
   * - tree, tree repair
     - 129, 609
   * - global route
     - 842
   * - detailed route (12 threads)
     - 5,726
   * - Vt recovery, fill, final
     - 320, 42, 102
   * - GDS, views (six sessions)
     - 15, 370
   * - sign-off command
     - about 940

The whole ``make signoff`` took 3 hours, from 12:59 to 15:59, with the trial ``split-trial`` and the model work beside it for the first two hours.

Sign-off
--------

``SIGNOFF PASS rdch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`` (``build/signoff/rdch/report.json``).

.. list-table::
   :header-rows: 1

   * - figure (report.json)
     - ``signoff-9``
   * - setup at SS / TT / FF (ps)
     - +0.8 / +228.4 / +280.1
   * - hold at SS / TT / FF (ps)
     - +25.6 / +15.7 / +8.5
   * - setup and hold in shift at SS (ps)
     - +17.8, +25.6
   * - clock slew, skew, latency
     - 21.7 ps, 48.7 ps, 318 ps
   * - port skew
     - 28.0 ps
   * - synthesized, logic and placed cells
     - 57,448, 53,859, 63,443
   * - utilization, cell area
     - 56.4%, 8,495.2 um2
   * - wire length
     - 273,710 um (M2 77,465, M3 106,623, M4 63,711, M5 19,926, M6 4,794, M7 1,191)
   * - power at TT (SRAMs, leakage)
     - 66.6 mW (44.0, 0.98)
   * - static IR drop (worst rail)
     - 1.13% (7.9 mV)
   * - DRC, router markers
     - 0 in the windows of the sign-off draw, 0

Two more DRC draws on this run's GDS, ``signoff run signoff/rdch.toml --only drc --seed 2`` and ``--seed 3``, each with its own ``--out`` and 4 threads, passed (``PASS  drc          3 of 3 items passed``, 0 violations), so three draws of 44 of the 216 windows found no violation. The draws counted 19,405, 18,931 and 19,450 markers in the 14 rules that stock blocks break too, which the check does not judge. The check does not list its windows, so their overlap is not known and at least 84 windows were not checked.

Project reports
---------------

``make signoff`` ended in ``make signoff: failed: reports model-compare``. Every step ran:

- ``STAGE SLACK FAIL: 2 of 41 stages outside 0 to 80 ps at SS (0.8 to 121.4 ps)`` (``runs/reports/stage_slack_signoff9_routed.txt``): the error history at 121.4 ps and the early decision of reader 1 at 82.5 ps, as in ``signoff-8``
- ``LATENCY PASS: 13, 14 and 15 edges at the newest, middle and oldest offsets`` (``runs/reports/loop_latency_signoff9.txt``)
- ``DETECTOR LATENCY PASS``: the first and the last data bit 401 cycles after their samples (``runs/reports/detector_latency_signoff9.txt``)
- ``CLOCK REPORT PASS`` and ``CELL REPORT PASS: SLVT is 5.5% of the logic cells, at most 32%``
- ``MODEL COMPARE FAIL: 6 faults at SS and FF (optimistic 6)`` (``runs/reports/model_compare_signoff9.txt``), against 660 faults in ``signoff-8``
- ``SCAN SHIFT PASS`` and ``RESET SIM PASS``

Timing models
-------------

The views hold, for each corner, a max model and a min model whose arcs ``flow/timing_model.tcl`` moved to the block's derated timing (commits efa5c15 and ae98590; ``doc/implementation.rst``, section Views).
Each session moved 528 tables of the max model and 522 of the min model. The min model leaves six as written: the combinational arcs from ``scan_en`` to ``scan_out[13]`` to ``scan_out[15]``, which have no hold path in the block (a path search from ``scan_en`` to ``scan_out[13]`` found a max path and no min path, against one of each to ``scan_out[12]`` and ``scan_out[0]``).
The comparison agrees with the block to within 0.01 ps on 324 of the 330 port checks at each corner.
The six faults are the setup of ``scan_out[13]`` to ``scan_out[15]`` from ``scan_en``, optimistic by 181.7 ps at SS and 109.2 ps at FF.
That path crosses from ``clk`` to ``pclk`` under ``set_max_delay -ignore_clock_latency``, which drops the clock arrival of the output budget's reference register in the block; the model session adds the arrival that the flat session recorded to a fixed budget and cannot drop it for one path only.
It exists only in mode ``func`` with ``scan_en`` free, the condition under which the models are written.
The outputs agree by construction, since their arcs are set from the block's arrivals at the SDC's load; the inputs other than the resets agree because the writer's own arcs match the block once the derates' share is added.

.. list-table:: Largest difference of the models against the block, in ps (model minus block slack)
   :header-rows: 1

   * - group
     - ``signoff-8``, SS
     - ``signoff-9``, SS
     - ``signoff-9``, FF
   * - ``afe_``
     - +53.0
     - +0.0
     - +0.0
   * - ``fmt_``
     - +22.8
     - -0.0
     - -0.0
   * - ``dec_``
     - +29.4
     - +0.0
     - +0.0
   * - ``apb_``
     - +27.3
     - +0.0
     - -0.0
   * - ``scan_``
     - +162.6
     - +181.7
     - +109.2
   * - ``rst_n``, ``presetn``
     - +276.6
     - +0.0
     - -0.0

What it decided
---------------

- Release 1.0 takes its figures from this run. ``signoff/pending`` still holds the stage balance (two stages, each with three attempts), the six model faults and the sync run's false mark, so ``signoff run --release`` was not run.
- The stage slack cannot move without a change to the RTL or the flow: this run repeated ``signoff-8`` to the digit at the same thread counts.
