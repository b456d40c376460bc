First sign-off runs (signoff-2, signoff-3)
==========================================

``signoff-2`` is ``make signoff NUM_CORES=8`` in a fresh clone with an empty ``build/``, started from commit 960b954.
Commit 4ffc9ca (crossing entries and the picture script, neither of them an input of any stage) was pulled into the clone before the sign-off step began.
The RTL is that of commit 00db2ef, unchanged since.
``signoff-3`` is ``make signoff`` again in the same clone at commit b06d725, which added an ECO stage ``5_4_eco`` between fill and the final stage.
Every stage up to fill found its inputs' content unchanged and was kept. The ECO failed, and the stage was taken out of the flow again.

Global route
------------

``signoff-1`` put 0.25 on every routing layer, and its detailed route spent its first passes on M2 and M3 (see `full_run`_).
``signoff-2`` holds back 0.5 of M2, 0.4 of M3, 0.25 of M4 and 0.15 of M5 to M7 at global route only, so placement is unchanged.
Every figure up to the tree's repair equals ``signoff-1``'s, as expected of the same inputs.

.. list-table::
   :header-rows: 1

   * - global route
     - ``signoff-1``
     - ``signoff-2``
   * - M2 demand (GCell tracks; ``signoff-1``'s from its usage share)
     - about 198,000
     - 151,191
   * - M3 demand
     - about 179,000
     - 167,369
   * - M4 demand
     - about 61,000
     - 94,853
   * - M5, M6, M7 usage
     - each under 5%
     - 6.7%, 2.5%, 1.1%
   * - overflow
     - 0
     - 0
   * - setup after repair (ps)
     - -0.95, TNS -2.4
     - -0.57, TNS -1.91
   * - hold after repair (ps)
     - +10.0
     - +10.0

Wires moved from M2 up to M4 and M5 as intended, but detailed routing was no quicker.

.. list-table::
   :header-rows: 1

   * - pass
     - ``signoff-1`` minutes
     - markers after it
     - ``signoff-2`` minutes
     - markers after it
   * - 0
     - 39
     - 10,342
     - 37.7
     - 14,230
   * - 1
     - 53
     - 1,611
     - 53.8
     - 1,602
   * - 2
     - not finished
     -
     - 33.8
     - 1,013
   * - 3
     -
     -
     - 18.5
     - 13
   * - 4 to 6
     -
     -
     - 1.3
     - 0

Detailed routing took 151 minutes (``signoff-1`` shared the cores with a second route; ``signoff-2`` ran beside one 4-thread job).
The first pass still leaves most markers as end-of-line keep-out on M2 (4,743 of 14,230), so the cause lies in pin access on M1 and M2 rather than in M2's global demand.
The 3,965 hold buffers that the tree's repair places next to their sinks are the likeliest contributor and are the next thing to examine.
No antenna violation was found after routing.

Sign-off of ``signoff-2``
-------------------------

``SIGNOFF FAIL``: 21 checks passed, and gatesim, rtl, power, ir, slack, clocks and record failed.
Routing, DRC (0 violations), LVS, equivalence, crossings, constraints, electrical, corners and coverage passed.

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause and action
   * - slack
     - hold at SS -4.45 ps at one endpoint, ``scan_in[10]`` to ``u_sova.phase[6]`` SI, in both modes
     - The tree's repair kept 10 ps on estimated wires. The ECO stage repairs hold on extracted parasitics.
   * - clocks
     - clock slew at TT 83.2 ps against 60 at 16 pins
     - A BUFx8 leaf that drives eight flops and two sample-buffer SRAM clock pins (25 fF each) gave 116 ps at SS. The ECO stage sizes every leaf buffer that drives an SRAM up to BUFx16f.
   * - gatesim, power, ir
     - every run fails on the final netlist with 0 port mismatches and about 10,000 to 43,000 rule violations of the testbench ("scan_out is not low")
     - The testbench holds ``scan_out`` at 0, which is what the RTL drives, while the stitched netlist drives each chain's last QN there. Power and IR drop take their activity from the workload on that netlist, so they could not run.
   * - rtl
     - 28 registers of ``u_npbm.first[1]`` differ from the RTL, and 16 bits named ``u_npbm.first[0][16]`` and up have no RTL partner
     - Equivalence between the synthesized and the final netlist passes, and the synthesized netlist passes every bench run. The unpacked array's register names do not line up with the RTL's after synthesis. Not yet diagnosed further.
   * - record
     - no ``runs/signoff.csv``
     - Written by ``signoff run --record`` once the figures settle.

The figures from its report:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (ps)
     - +19.0 / +237.9 / +283.5
   * - hold slack, SS / TT / FF (ps)
     - -4.45 / +0.42 / +0.55
   * - clock latency at SS, skew
     - 317 ps, 62.6 ps
   * - logic cells (without buffers and ties), placed cells
     - 54,528, 64,285
   * - utilization
     - 56.8%
   * - wire length
     - 271,421 um (M2 78,211, M3 101,672, M4 63,778, M5 19,866, M6 6,350, M7 1,545)
   * - router markers, DRC violations
     - 0, 0
   * - mutants, control mutants
     - 96.7%, 90.0%

The project's reports on the routed database of ``signoff-2``:

- ``STAGE SLACK FAIL: 5 of 41 stages outside 0 to 80 ps at SS (19.2 to 358.4 ps)``. Over 80 ps: interpolator sum of reader 1 (104.9), equalizer tap 7 of reader 0 (82.4), error history (192.1), path metrics (171.2), early decision (358.4). The worst paths into the error history and the early decision start at the clk reset synchronizer, so their data logic is shorter still. No stage is negative any more.
- ``CELL REPORT PASS: SLVT is 7.7% of the logic cells, at most 32%``.
- ``CLOCK REPORT PASS``, ``LATENCY PASS: 13, 14 and 15 edges at the newest, middle and oldest offsets`` (netlist), ``SCAN SHIFT PASS`` (6,373 flops in 16 chains of ``6_final.v``).
- The four-state reset simulation passed on the RTL. Its netlist level was stopped so that ``signoff-3`` could start, and was run again alone on the same ``1_synth.v``: ``0 unknown outputs, 0 rule violations, 0 mismatches against the model``, ``RESET SIM PASS`` (85 s).

ECO of ``signoff-3``
--------------------

The stage read the filled database, extracted it, and found 142 endpoints under the 10 ps hold margin on the extracted parasitics.
It sized up the five clock leaves that drive an SRAM to ``BUFx16f``, inserted 35 hold buffers, locked every other cell while the changed ones were legalized (150 cells added, moved or resized), and destroyed the wires of their 300 nets before rerouting::

   Hold ECO: 142 endpoints under 10 ps
   Clock slew ECO: 5 leaf buffers drive an SRAM
   [INFO RSZ-0032] Inserted 35 hold buffers.
   Hold ECO: 150 cells added, moved or resized, 300 nets to route again
       Completing 20% with 0 violations.
       Completing 30% with 568217 violations.

The markers lay on M2 across the core, on nets that the ECO had not touched.
The extraction ran in the same session ahead of the edits, and extraction drops the router's patch wires from the database, which is why the final stage writes its outputs before it extracts.
The router then found every patched end-of-line and minimum-area spot open again.
The run was stopped 25 minutes into its first pass.

A second attempt by hand, on a copy of the same filled database at 8 threads, ran the extraction in a session of its own and read its SPEF in the ECO's session.
It made the same edits and routed without the flood of markers (466 at 30% and 40% of the first pass), which confirms the cause.
Its first pass still walks the whole die, about 40 minutes for 300 nets, so it had not finished at this commit and the ECO is not yet a stage of the flow.

.. _full_run: full_run.rst
