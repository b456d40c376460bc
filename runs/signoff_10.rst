Sector control mend, first run (signoff-10)
===========================================

``signoff-10`` is ``make signoff NUM_CORES=8`` in a fresh clone of commit 1d5e480, the RTL with the sector control's abort and gate-reset mend, on a machine with no earlier results.
During detailed routing the clone was brought to 1b8007f, whose vectors the sign-off bench reads.
It did not sign off, and three faults that it found went into the flow and the RTL before the closing run ``signoff-11``.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 151
   * - floorplan to grid (five stages)
     - 68
   * - global placement, resize, detailed placement
     - 283, 33, 50
   * - tree, tree repair
     - 80, 395
   * - global route
     - 502
   * - detailed route (12 threads)
     - 3,474

Synthesis gave 58,037 cells (54,390 logic cells), 589 more than ``signoff-9`` for a change of a few gates, because the flat mapping does not repeat itself across a change of the RTL.
Global route ended at -0.71 ps of setup (TNS -2.2 ps), against -17.9 ps in ``signoff-9``, and the router's markers after passes 0 to 7 were 14,250, 1,732, 1,141, 47, 5, 2, 2 and 0.

Vt recovery stopped on a port path
----------------------------------

Vt recovery ended with ``FLW-0173: 6 endpoints or pins are worse after the swaps``: the hold of ``scan_en`` at six SE pins of ``u_sova.u_newer_extract`` fell from 5.68 to 5.34 ps at FF, under the 10 ps margin, and no repair pass found a swap to take back.
Path reports before and after the swaps gave two causes outside the repair's reach:

- ``wire9671``, the other load of the ``scan_en`` port's net, had become RVT. The port's driving cell then saw 0.16 fF less, and the data came 0.28 ps earlier. The repair skipped that net, because ``get_nets`` does not find a port's net from its pin.
- The port budget's reference register, ``u_sova.u_buffer.g_buffer[0].g_row[12].row_q[0]``, and the flops on its leaf had become RVT, so its clock, and with it the input delay, came 0.06 ps earlier.

Commit 1d2d445 takes back the loads of an input port's net on a hold path and, on every path from or to a port, the loads of the reference registers' clock paths.
On the same database the stage then ended after two repair passes with setup at +4.64 ps and leakage at SS from 1,828.8 to 1,457.5 uW, and the run went on from Vt recovery.

Sign-off failed on slew
-----------------------

``SIGNOFF FAIL rdch (not signed off): 26 passed; failed: electrical``.
Twelve loads of ``net8896`` were over the 320 ps slew limit at SS, the worst at 322.8 ps (``_094097_/A``).
The net has 100 loads (50 pairs of ``OA211x2`` and ``NAND2x1``) behind one ``BUFx10`` inserted at placement.

.. list-table:: Slew at ``_094097_/A``, SS
   :header-rows: 1

   * - view
     - driver
     - slew (ps)
   * - global route estimate
     - LVT
     - 235.5
   * - flow's extraction after detailed routing
     - LVT
     - 332.4
   * - same, driver swapped to SLVT
     - SLVT
     - 329.7
   * - sign-off
     - RVT (after Vt recovery)
     - 322.8

The routed wire sets the slew at the far loads, so no swap of the driver mends it, and the global route estimate was 97 ps short.
Three other nets of 103 to 108 loads (``net8006``, ``net8891``, ``net8776``) lay just under the limit.
Commit 9996ac6 holds every net to 50 loads in the repair on global-route estimates.

An ECO stage was tried on the routed database in a scratch folder: each net with a slew violator split, the far half of its loads moved to a new ``BUFx12f`` at their centre, every other cell locked for legalization (the buffer moved 1.1 um), the touched nets' wires destroyed and ``global_route -start_incremental`` and ``-end_incremental`` around the edit.
Its ``detailed_route`` rerouted the whole block instead of the two nets and counted 949,719 markers at 60% of its first pass after 7.5 minutes, so it was stopped, and the stage was not committed.

The reset simulation failed to compile
--------------------------------------

``make reset-sim`` stopped in Icarus: ``rtl/rdch_sector.sv:55: error: Unable to bind wire/reg/memory `replay_valid'``.
The mended abort term read ``replaying`` and ``replay_valid`` ahead of their declarations, which Verilator and Yosys accept and Icarus does not.
Commit 77d2b33 declares them ahead of it.
Its synthesis report counts 58,163 cells where that of 1d5e480 counted 58,044, so the closing run had to start from synthesis again.

The other checks of this run passed: scan shift through all sixteen chains, the bench, coverage (99.9% of lines, 99.5% of branches) and mutants (96.7% and 95.0%, survivors 31 and 107), equivalence, timing (setup +4.6 ps, hold +5.5 ps), DRC and IR drop (1.14%).

Second run with a cap of 50 loads (signoff-11)
----------------------------------------------

``signoff-11`` ran ``make signoff NUM_CORES=8`` in the same clone at commit 77d2b33 (the declaration fix and the 50-load cap of 9996ac6), from synthesis on.
Global route found 109 nets over 50 loads and ended at -0.43 ps of setup, detailed routing took 2,269 s (markers 14,282, 1,397, 931, 13, 1, 1 and 0), and Vt recovery left setup at +15.0 ps.
Sign-off then failed on slew at 2,359 pins, all SE pins of scan flops, up to 414.6 ps at SS (``u_eq.g_adapted[0].store[14]``).
The cap had split the leaves of the ``scan_en`` tree behind ``BUFx2`` fanout buffers of 50 loads each (``fanout13234`` drives ``net13233``), which the global-route estimate passed and the routed wires did not.
The run was stopped during sign-off.
Commit c2a7c83 drops the cap and has the repair at global route aim at 70% of each slew limit instead, which covers the 235 ps that the estimate gave the 100-load net of ``signoff-10``.
