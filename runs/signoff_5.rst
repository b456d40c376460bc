Third full sign-off run (signoff-5)
===================================

``signoff-5`` is ``make signoff NUM_CORES=8`` in a fresh clone with an empty ``build/``, started from commit d4e763a.
It carries the new power grid and the frozen outline; the RTL is that of ``signoff-4`` (aeab73e).
Its first sign-off failed on four V7 enclosure markers, which the scripted stage ``5_2_via_repair`` of commit 6a867b7 mended on the routed database.
``make signoff`` was then run again in the same clone: every stage up to Vt recovery was kept by its content hash, and via repair, fill, final, GDS, views, sign-off and the reports ran anew.

Changes since signoff-4
-----------------------

.. list-table::
   :header-rows: 1

   * - finding of ``signoff-4``
     - change
   * - IR drop 4.33% (VDD) and 5.73% (VSS) at the east-column SRAMs
     - ``flow/pdn.tcl``: M8 pairs at 5.4 um, M9 pairs at 10.8 um from edge to edge, M5 at 2.16 um and M6 at 2.7 um over the macros, as chosen in `grid_trial`_
   * - the outline moved with the RTL changes after the freeze
     - ``flow/floorplan.tcl`` builds the frozen die of 179.28 x 112.86 um and reports the outline that 53% would give beside it (178.90 x 112.59 um for this netlist)

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 5.2
     - 54,097 logic cells, as in ``signoff-4``
   * - floorplan to grid
     - 2.2
     - core 177.12 x 110.70 um, 52.6% at the floorplan
   * - global placement, resize, detailed placement
     - 12.7, 1.5, 2.0
     - setup -40.0 ps after detailed placement (-36.0 in ``signoff-4``)
   * - tree, tree repair
     - 2.7, 13.1
     - 3,757 hold buffers (3,977), setup +12.2 ps and hold +8.3 ps on estimates
   * - global route
     - 18.4
     - no overflow, setup 0 ps and hold +9.9 ps after repair (-0.83 and +9.4)
   * - detailed route (12 threads)
     - 100.2
     - 0 markers, 0 antenna violations
   * - Vt recovery
     - 7.8
     - 36,970 cells swapped, setup +15.07 ps
   * - via repair, fill, final, GDS, views
     - about 10
     - 29 M7-M8 arrays shortened by one row

Detailed routing converged as in ``signoff-4``:

.. list-table::
   :header-rows: 1

   * - pass
     - minutes
     - markers after it
   * - 0
     - 26.8
     - 14,219
   * - 1
     - 33.7
     - 1,429
   * - 2
     - 21.4
     - 919
   * - 3
     - 11.6
     - 22
   * - 4
     - 1.2
     - 0

First sign-off
--------------

IR drop passed, and DRC failed on one rule in the 44 of 216 windows that the deck ran on::

   PASS  ir           2 of 2 items passed, 1162 s
   FAIL  drc          3 of 4 items passed, 1238 s
         fail rule/V7.M7.EN.1: 4 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (114.13, 110.36) in rdch, (119.50, 110.36) in rdch, (33.49, 110.36) in rdch and 1 more; stock blocks have none
   SIGNOFF FAIL rdch (not signed off): 26 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

With M8 at a 5.4 um pitch, the grid's last M8 pair no longer fits under the north edge, and pdngen kept the VSS strap of the last pair (y = 108.78 to 110.38 um) alone.
It trims each M7 strap to the last strap it joins, so the 33 VSS straps of M7 end on the top edge of that M8 strap.
The M7-M8 arrays have no M7 enclosure of their own beyond the cuts, and their top cut stood 4 nm from the strap's end, where the rule wants 11 nm.
The old grid's M7 straps ended on M6 straps, whose V6 arrays carry an enclosure of 11 nm, which is why ``signoff-4`` had no such marker.

``flow/via_repair.tcl`` now follows Vt recovery as stage ``5_2_via_repair``.
It measures every M7-M8 array against the M7 strap it sits on and replaces an array that lacks enclosure at either end by one with fewer rows, centred on the same remaining cuts.
It shortened 29 arrays by their top row, and its own check of every array afterwards stops the stage on a short one (seen failing with the replacement left out: ``FLW-0123 29 M7-M8 arrays have a cut less than 11 nm from an M7 strap's end``).
The grid's connectivity check still passes on both nets.
pdngen's trimming itself is unchanged, because any change to ``flow/pdn.tcl`` reruns every stage from the grid on.

Sign-off
--------

After the via repair, ``make signoff`` ran the sign-off step again with ``--record``, and every check passed::

   PASS  drc          3 of 3 items passed, 1264 s
   PASS  ir           2 of 2 items passed, 1301 s
   SIGNOFF PASS rdch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The deck runs on 44 of the die's 216 windows.
``signoff run --only drc`` with ``--seed 2`` and ``--seed 3`` on the same GDS drew other windows and passed as well.
The remaining windows were not run, so the die as a whole has not been checked against the deck.
Timing, power and drop read the same as in the first sign-off, since the repair touched only supply vias.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-4``
     - ``signoff-5``
   * - setup slack, SS / TT / FF (ps)
     - +15.0 / +205.1 / +266.8
     - +15.1 / +191.4 / +258.8
   * - hold slack, SS / TT / FF (ps)
     - +17.3 / +13.4 / +6.5
     - +23.2 / +12.0 / +5.8
   * - clock slew at TT (ps, limit 60)
     - 20.5
     - 22.3
   * - clock skew, latency at SS (ps)
     - 47.4, 343
     - 42.1, 337
   * - logic cells, placed cells
     - 54,097, 64,801
     - 54,097, 64,517
   * - die (um), utilization
     - 178.90 x 112.59, 57.1%
     - 179.28 x 112.86, 56.7%
   * - wire length (um)
     - 270,310
     - 270,065
   * - power at TT on the workload (mW)
     - 66.7 (macros 44.0, leakage 1.0)
     - 66.6 (macros 44.0, leakage 1.0)
   * - static IR drop, VDD / VSS (limit 3%)
     - 4.33% / 5.73%
     - 0.87% / 1.14%
   * - router markers, DRC violations
     - 0, 0
     - 0, 0 (4 before the via repair)

The grid trial had predicted 0.95% and 1.13% for this grid on the placement of ``signoff-4``.
The worst nodes are still the 128x64 SRAMs: ``u_sova.bank2`` on VDD (6.1 mV) and ``u_sova.bank1`` on VSS (7.9 mV).

Project reports
---------------

``make signoff`` ended with ``make signoff: failed: reports``, for the stage-slack report alone:

- ``STAGE SLACK FAIL: 2 of 40 stages outside 0 to 80 ps at SS (15.3 to 235.9 ps)``. Over 80 ps: the error history (235.9, worst path from ``u_eq.u_chain1.p``, against 225.6 in ``signoff-4``) and the early decision (222.1, against 231.7). The path metrics came in at 78.9 ps (97.4), and every other stage lies between 15.3 and 78.9 ps.
- ``CELL REPORT PASS: SLVT is 4.4% of the logic cells, at most 32%`` (LVT 40.0%, RVT 55.6%; 50.0% of the core outside the macros holds cells).
- ``CLOCK REPORT PASS``: clk registers at SS from 313.0 to 355.1 ps (mean 337.3), the SRAMs from 355.0 to 373.1 ps.
- ``LATENCY PASS: 13, 14 and 15 edges at the newest, middle and oldest offsets`` on the routed netlist, ``SCAN SHIFT PASS`` through all 16 chains, ``RESET SIM PASS`` on the RTL and the synthesized netlist.

Not run: DRC on the windows that none of the three draws covered (at least 84 of the 216), and any run of the deck over the whole die.

.. _grid_trial: grid_trial.rst
