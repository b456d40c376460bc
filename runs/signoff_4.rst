Second full sign-off run (signoff-4)
====================================

``signoff-4`` is ``make signoff NUM_CORES=8`` in a fresh clone with an empty ``build/``, started from commit aeab73e.
Commit ee18af7 was pulled into the clone while detailed routing ran.
It changed the fill script, the views, the reports and the chain check, none of them an input of a stage before fill, so every stage after detailed routing and every view ran on the files of ee18af7.

Changes since signoff-2
-----------------------

Each failure of ``signoff-2`` (see `signoff_2`_) has a change of its own.

.. list-table::
   :header-rows: 1

   * - failure in ``signoff-2``
     - change
   * - gatesim, power and IR drop: the testbench holds ``scan_out`` at 0, the stitched netlist drove each chain's last QN there
     - ``flow/scan_stitch.tcl`` ends each chain with an AND2 of the last QN and ``scan_en``, in place of a BUFx2
   * - rtl: 28 registers of ``u_npbm.first`` differ from the RTL and 16 bits have no partner
     - synthesis had treated the unpacked array ``first [8]`` as a memory and merged its words into two 64-bit rows, whose names do not line up with the RTL's; ``first`` is now a packed array (RTL change with this report as its reason)
   * - slack: hold at SS -4.45 ps at ``scan_in[10]``
     - the flow SDC repairs input hold against an arrival 20 ps earlier than the budgets, and the new stage ``5_2_vt_recovery`` keeps hold at 10 ps on extracted parasitics
   * - clocks: 83.2 ps of clock slew at TT on a leaf shared by two SRAM clock pins
     - ``flow/cts.tcl`` gives each SRAM clock pin a BUFx12 leaf of its own, driven from the input net of its nearest register's leaf buffer
   * - record: no ``runs/signoff.csv``
     - ``make signoff`` runs ``signoff run --record``
   * - stage slack: path metrics at 151 ps after Vt recovery, because their paths shared the ACS adders with the 28 comparisons at 16 to 48 ps
     - the comparisons moved from the ACS stage into the best-state stage, where they work on the registered metrics (RTL change, latency unchanged)

Detailed routing also got 12 threads in place of 8.

Flow
----

Synthesis gave 54,097 logic cells (buffers and ties aside), 431 fewer than ``signoff-2``, with the 28 comparison registers gone.
The floorplan derived a core of 176.74 x 110.43 um and a die of 178.90 x 112.59 um (20,142.58 um2) from it at 53%.
The scan stitch made 13 chains of 415 to 416 flops on ``clk`` and 3 of 314 to 315 on ``pclk``, and the floorplan and chain check passed 64 of 64 on the placed database.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 5.4
     -
   * - global placement
     - 10.0
     -
   * - tree, tree repair
     - 2.2, 14.0
     - 3,977 hold buffers, setup +10.4 ps and hold +5.6 ps on estimates (flow SDC)
   * - global route
     - 20.5
     - no overflow, setup -0.83 ps, TNS -2.7 ps, hold +9.4 ps after repair
   * - detailed route (12 threads)
     - 103.5
     - 0 markers, 0 antenna violations
   * - Vt recovery
     - 7.1
     - 36,957 cells to RVT, setup 20.94 to 15.01 ps, hold at SS -10.94 to +0.77 ps and at FF -8.44 to +0.23 ps (flow SDC with its 20 ps input margin), standard-cell leakage at SS 972.6 to 549.6 uW (-43%)
   * - fill, final, GDS, views
     - 1.0, 2.4, 0.3, 7.3
     -

Detailed routing at 12 threads took 104 minutes against 151 at 8 threads in ``signoff-2``, with the same shape of convergence:

.. list-table::
   :header-rows: 1

   * - pass
     - minutes
     - markers after it
   * - 0
     - 23.1
     - 13,937
   * - 1
     - 35.1
     - 1,472
   * - 2
     - 21.2
     - 981
   * - 3
     - 12.1
     - 20
   * - 4 to 7
     - 6.2
     - 0

Sign-off
--------

The first ``signoff run`` of ``make signoff`` ended in ``SIGNOFF FAIL`` with 21 checks passing.
Slack, clocks, gatesim, power, rtl and record failed only because their pending rows no longer had anything to cover (``nothing fails under the pending row ...: remove the row``).
IR drop is the one real miss:

::

   OPEN  ir           0 of 2 items passed, 1184 s
         fail drop/VDD: 4.332 % (at most 3), 30.3 mV at u_sova.bank2.u_macro (169.442, 100.704)
         fail drop/VSS: 5.7254 % (at most 3), 40.1 mV at u_sova.bank2.u_macro (169.442, 100.32)

The rows were removed (commit bd820ff) and ``signoff run --record`` was run again in the same clone, with the same figures::

   OPEN  ir           0 of 2 items passed, 1137 s
   SIGNOFF OPEN rdch (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup, hold and clock slew pass at every corner in both modes, and so do the gate-level runs, power, the rtl check, DRC, LVS, routing, crossings, the constraints and the mutant and coverage checks.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-2``
     - ``signoff-4``
   * - setup slack, SS / TT / FF (ps)
     - +19.0 / +237.9 / +283.5
     - +15.0 / +205.1 / +266.8
   * - hold slack, SS / TT / FF (ps)
     - -4.45 / +0.42 / +0.55
     - +17.3 / +13.4 / +6.5
   * - clock slew at TT (ps, limit 60)
     - 83.2
     - 20.5
   * - clock skew, latency at SS (ps)
     - 62.6, 317
     - 47.4, 343
   * - logic cells, placed cells
     - 54,528, 64,285
     - 54,097, 64,801
   * - utilization
     - 56.8%
     - 57.1%
   * - wire length (um)
     - 271,421
     - 270,310
   * - power at TT on the workload (mW)
     - not run
     - 66.7 (macros 44.0, leakage 1.0)
   * - static IR drop, VDD / VSS (limit 3%)
     - not run
     - 4.33% / 5.73%
   * - router markers, DRC violations
     - 0, 0
     - 0, 0
   * - mutants, control mutants
     - 96.7%, 90.0%
     - 96.7%, 95.0%

The rtl check now pairs every register: its proof leaves 675 of 19,546 compare points (the relative metrics behind the moved comparisons) to 20,000 random cycles, and passes.

IR drop
-------

The worst nodes are the three SOVA SRAMs of the east column (26 to 40 mV on VSS) and the cells in the north-east corner.
The M8 and M9 pairs of ``flow/pdn.tcl`` repeat every 21.6 um from the core's lower left, so the last M8 pair ends at y = 95.9 um of a core 111.5 um tall and the last M9 pair at x = 160.7 um of 177.8 um.
Current from that corner and from each SRAM's M4 bars climbs through the 0.12 um M5 straps and the 32 nm M7 straps, and the M7 straps carry it up to 16 um to the nearest M8 strap.
As a trial, one more M8 pair and one more M9 pair were added to a copy of the filled database, centred in the two gaps, with the grid's own via arrays.
Sign-off's IR script of this run, pointed at the trial database with the two new M9 straps among the sources, read 3.30% on VDD and 3.76% on VSS, and the worst nodes moved onto the SRAMs themselves.
Edge straps alone therefore do not close it, and the trial stage was not kept.
The grid needs the edge pairs and denser straps over the macros, which means a new power grid and a full run.

Project reports
---------------

- ``STAGE SLACK FAIL: 3 of 40 stages outside 0 to 80 ps at SS (15.0 to 231.7 ps)``. Over 80 ps: error history (225.6, its worst path is the synchronous reset from ``u_rst_clk.rst``, since the bank only registers the error), path metrics (97.4, against 171.2 in ``signoff-2``) and the early decision (231.7, whose stage now holds the comparisons, the best state and its bit). Every other stage lies between 15.0 and 29.8 ps.
- ``CELL REPORT PASS: SLVT is 4.4% of the logic cells, at most 32%`` (LVT 40.5%, RVT 55.2%).
- ``CLOCK REPORT PASS``, ``LATENCY PASS: 13, 14 and 15 edges at the newest, middle and oldest offsets`` on the routed netlist, ``SCAN SHIFT PASS`` through all 16 chains, ``RESET SIM PASS`` on the RTL and the synthesized netlist.

.. _signoff_2: signoff_2.rst
