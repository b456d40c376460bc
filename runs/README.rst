Runs
====

Each row is one run of the flow or of the sign-off command that decided something.
Slack is setup at the SS corner with 5% OCV and the specification's uncertainties, as the flow reports it after the stage named.
Hold is the worst of the slow and fast corners. Overflow is that of global route, and DRC counts the router's markers after detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - ``synth-eq10a``
     - first integrated RTL, ``EQ_TAPS`` = 10
     - detailed placement
     - -49
     - -2,392
     - not run
     - not run
     - not run
     - cells 8,572, macros 2,488
     - `eq_taps`_
   * - ``synth-eq10b``
     - b773530, ``EQ_TAPS`` = 10
     - detailed placement
     - -43
     - -1,597
     - not run
     - not run
     - not run
     - cells 8,312, macros 2,488
     - `eq_taps`_
   * - ``place-eq8``
     - 00db2ef, ``EQ_TAPS`` = 8
     - detailed placement
     - -23
     - -410
     - not run
     - not run
     - not run
     - cells 7,891, macros 2,488, core 177.12 x 110.70 um
     - `place_eq8`_
   * - ``tree-trial``
     - 00db2ef, ``EQ_TAPS`` = 8, chains not stitched
     - global route
     - -1 (global route)
     - -15
     - +8.8 (after the tree's repair)
     - 0
     - not run
     - cells 10,946 (56%)
     - `tree_trial`_
   * - ``route-a``
     - 00db2ef, flow of 58ac0dd to abbaa1d, from a clean checkout
     - detailed route, not finished
     - -0.98 (global route)
     - -4.2
     - +10.0
     - 0
     - not finished
     - cells 11,139 (57%)
     - `full_run`_
   * - ``signoff-1``
     - 00db2ef, flow of fb5da16, from a clean checkout
     - detailed route, not finished
     - -0.95 (global route)
     - -2.4
     - +10.0
     - 0
     - not finished
     - cells 11,139 (57%)
     - `full_run`_
   * - ``signoff-2``
     - 00db2ef, flow of 960b954, from a clean checkout
     - ``make signoff``: GDS, views, sign-off, reports
     - +19.0 (sign-off, SS)
     - 0
     - -4.45 (sign-off, SS)
     - 0
     - 0
     - cells 64,285 (56.8%)
     - `signoff_2`_
   * - ``signoff-3``
     - 00db2ef, flow of b06d725, the build of ``signoff-2`` kept up to fill
     - ECO stage stopped in its detailed route (568,217 markers at 30% of the first pass)
     -
     -
     -
     - 0
     -
     -
     - `signoff_2`_
   * - ``vt-trial``
     - 00db2ef, ``flow/vt_recovery.tcl`` by hand on ``5_2_detail_route`` of ``signoff-2``
     - Vt recovery on the routed database (extracted)
     - +15.15
     - 0
     - +3.75
     - 0
     - not rerouted
     - 35,543 cells swapped to RVT
     - `vt_trial`_
   * - ``signoff-4``
     - aeab73e (the comparisons moved, ``first`` packed), flow of aeab73e and ee18af7, from a clean checkout
     - ``make signoff``: GDS, views, sign-off, reports
     - +15.0 (sign-off, SS)
     - 0
     - +6.5 (sign-off, FF)
     - 0
     - 0
     - cells 64,801 (57.1%)
     - `signoff_4`_
   * - ``grid-trial``
     - aeab73e, final database of ``signoff-4``, grid rebuilt by hand
     - static drop with sign-off's drop script, nine grids
     -
     -
     -
     -
     -
     - drop 0.95% (VDD), 1.13% (VSS) on the grid kept
     - `grid_trial`_
   * - ``signoff-5``
     - aeab73e, flow of d4e763a (new grid, frozen outline) and 6a867b7 (via repair), from a clean checkout
     - ``make signoff``: GDS, views, sign-off (SIGNOFF PASS), reports
     - +15.1 (sign-off, SS)
     - 0
     - +5.8 (sign-off, FF)
     - 0
     - 0
     - cells 64,517 (56.7%), die 179.28 x 112.86 um
     - `signoff_5`_
   * - ``grid-edge``
     - aeab73e, floorplan and final databases of ``signoff-5``, grid stage and grids rebuilt by hand
     - grid stage with its enclosure check, static drop with sign-off's drop script, 15 grids
     -
     -
     -
     -
     -
     - drop 0.87% (VDD), 1.14% (VSS), no short V7 enclosure on the grid kept
     - `grid_edge`_
   * - ``scan-enable-sta``
     - aeab73e, routed database of ``signoff-5``
     - OpenROAD STA of the shift mode with ``scan_en`` free, SS and FF
     - +166.5 (shift, SS), +1,590.7 from ``scan_en``
     -
     - +3.7 (shift, FF, ``scan_en`` to SE)
     -
     -
     - ``scan_en`` tree of 151 buffers, 6,533 loads
     - `scan_enable`_
   * - ``ci-time``
     - aeab73e, flow of ea8065d with the parallel ``make ci``, from a clean clone
     - ``.ci/run`` through global placement and the early run, 1,406 s against 1,524 s
     - -35.5 (global placement)
     - -2,372
     - not run
     - not run
     - not run
     - design area 10,509 um2 (54%), the same databases as the 6a867b7 rehearsal
     - `ci_time`_
   * - ``closing-a``
     - 7d1a56d (merged prediction bank, TED term in the best-state stage), flow of 076aaf7
     - tree repair, stopped
     - -166.4 (after the tree's repair)
     - -77,016
     - +10.0 (estimate)
     - not run
     - not run
     - 68,904 placed cells, 59%
     - `closing_a`_
   * - ``signoff-6``
     - 306bf91 (history bank and its copy, TED term in the best-state stage)
     - tree repair, stopped
     - -96.7 (pass 460 of the tree's repair)
     - -48,722
     - not run
     - not run
     - not run
     - detailed placement: ``first`` -146.5, ``history`` -149.6 ps (stage-slack report)
     - `closing_a`_
   * - ``signoff-7``
     - 5a3f79b (TED term in the best-state stage, detector banks of ``signoff-5``), grid of 076aaf7, shift SDC of 54b93be
     - sign-off: ``SIGNOFF FAIL``, 26 passed, crossings failed (3 reset crossings unlisted in shift); stage slack 2 of 41 over 80 ps
     - +15.0 (sign-off)
     - 0
     - +8.0 (FF)
     - 0
     - 0 (router), 0 in 44 DRC windows
     - 54,526 logic cells, 8,602.5 um2 of cells
     - `signoff_7`_
   * - ``signoff-8``
     - 6d219d0 (the low bits of the pairwise comparisons in the ACS stage), flow of 418f788 from Vt recovery on
     - sign-off: ``SIGNOFF PASS``, 27 passed; stage slack 2 of 41 over 80 ps (error history 121.4, early decision of reader 1 82.5)
     - +0.8 (sign-off)
     - 0
     - +8.5 (FF)
     - 0
     - 0 (router), 0 in the DRC windows drawn
     - 53,859 logic cells, 8,495.2 um2 of cells
     - `signoff_8`_
   * - ``split-trial``
     - e67865f with ``SPLIT`` = 1 in ``rtl/rdch_acs.sv`` (one low bit of the comparisons in the ACS stage), ``make route NUM_CORES=4`` without detailed routing
     - global route, then Vt recovery on it and the stage-slack report
     - -7.3 (global route), +2.5 after Vt recovery
     - -7.7
     - +9.8 (FF, after Vt recovery, estimate)
     - 0
     - not run
     - 64,620 placed cells, 57%; early decision 82.5 and 89.8 ps against 44.9 and 63.5 for ``SPLIT`` = 2 on the same footing
     - `split_trial`_
   * - ``signoff-9``
     - e67865f, the RTL and flow of ``signoff-8``; views and model comparison of ae98590
     - sign-off: ``SIGNOFF PASS``, 27 passed; stage slack 2 of 41 over 80 ps (as ``signoff-8``); model comparison 6 faults, against 660
     - +0.8 (sign-off)
     - 0
     - +8.5 (FF)
     - 0
     - 0 (router), 0 in the DRC windows drawn
     - 53,859 logic cells, 8,495.2 um2 of cells; every figure equal to ``signoff-8``
     - `signoff_9`_
   * - ``signoff-10``
     - 1d5e480 (sector control mend), bench of 1b8007f; resumed from Vt recovery at 1d2d445
     - sign-off: ``SIGNOFF FAIL``, electrical (12 loads of a 100-load net up to 322.8 ps of slew against 320); reset simulation not compiled by Icarus
     - +4.6 (sign-off)
     - 0
     - +5.5
     - 0
     - 0 (router), 0 in the DRC windows drawn
     - 54,390 logic cells, 8,628.5 um2 of cells
     - `signoff_10`_
   * - ``signoff-11``
     - 77d2b33 with a cap of 50 loads per net at global route (9996ac6)
     - sign-off, stopped after ``electrical`` failed on 2,359 SE pins up to 414.6 ps
     - -0.4 (global route), +15.0 after Vt recovery
     - -0.4 (global route)
     - not read
     - 0
     - 0 (router)
     - not read
     - `signoff_10`_
   * - ``signoff-12``
     - 77d2b33, flow of c2a7c83 (repair at global route to 70% of each slew limit); synthesis to the tree's repair kept from ``signoff-11``
     - sign-off: ``SIGNOFF PASS``, 27 passed; stage slack 1 of 41 over 80 ps (error history 217.6 ps); model comparison 8 faults
     - +15.0 (sign-off)
     - 0
     - +8.1 (FF)
     - 0
     - 0 (router), 0 in the DRC windows drawn
     - 54,534 logic cells, 8,624.3 um2 of cells
     - `signoff_12`_
   * - ``mutants-1`` to ``mutants-3``
     - ffc50e5 to e27ce01
     - bench, mutants
     -
     -
     -
     -
     -
     -
     - `mutants`_

The checks written by the project, each seen failing once on a bad input, are listed in `checks`_.

RTL freeze
----------

The RTL is frozen at commit 00db2ef with ``EQ_TAPS`` = 8, the RTL of every run from ``place-eq8`` on.
Its floorplan at 53% utilization has a core of 177.12 x 110.70 um and a die of 179.28 x 112.86 um (``die_area_um2`` 20,233.54), as ``signoff-2`` reports it.
A later change to ``rtl/`` names its reason (a report, a review finding or a failing test) in its commit.

Commit aeab73e changed the RTL twice after the freeze, each for a report of ``signoff-2``.
The rtl check could not pair ``u_npbm.first`` with the netlist, so ``first`` became a packed array.
The stage-slack report and ``vt-trial`` left the path metrics at 151 ps, because their paths shared the ACS adders with the 28 comparisons, so the comparisons moved into the best-state stage, with the same latency.
The bench, the unit tests and the mutant check pass on it.
The floorplan derives the outline from the synthesized area, so the 431 fewer cells moved it to a core of 176.74 x 110.43 um and a die of 178.90 x 112.59 um (20,142.58 um2) in ``signoff-4``.
The flow should have kept the frozen outline. From commit 18c3424 on, the floorplan builds the frozen die of 179.28 x 112.86 um whatever the netlist, and reports the outline that 53% would give beside it.

Unit picture
------------

``floorplan_units.png`` is drawn by ``scripts/unit_picture`` (``make unit-picture``) from the final database of the closing run ``signoff-12``; the figures below are those of ``signoff-5``, when it was first drawn.
It shows the die, the seven SRAMs by name and the standard cells coloured by unit.
The front ends and the sample buffer sit by the sample-buffer SRAMs on the west, the equalizer above them, the branch metrics and ACS in the middle and the backward pass in the south-east beside its SRAMs in the east column.

Synthesis keeps the hierarchy only in the names of registers and named wires (6,782 of the 54,113 unit cells in ``signoff-5``).
Every other gate takes the unit that most of its nearest neighbours have, through nets of up to 16 pins, and 3 gates are left grey.
In a trial with a quarter of the named cells hidden, this gave 93.7% of them their own unit back, and the misses lay on borders between units.
Each square of 1.08 um is drawn in the unit with the most cell area in it, or in grey when the units cover less than a fifth of it.

.. _checks: checks.rst
.. _signoff_10: signoff_10.rst
.. _signoff_12: signoff_12.rst
.. _eq_taps: eq_taps.rst
.. _place_eq8: place_eq8.rst
.. _tree_trial: tree_trial.rst
.. _full_run: full_run.rst
.. _mutants: mutants.rst
.. _signoff_2: signoff_2.rst
.. _vt_trial: vt_trial.rst
.. _signoff_4: signoff_4.rst
.. _grid_trial: grid_trial.rst
.. _signoff_5: signoff_5.rst
.. _grid_edge: grid_edge.rst
.. _scan_enable: scan_enable.rst
.. _ci_time: ci_time.rst
.. _closing_a: closing_a.rst
.. _signoff_7: signoff_7.rst
.. _signoff_8: signoff_8.rst
.. _signoff_9: signoff_9.rst
.. _split_trial: split_trial.rst
