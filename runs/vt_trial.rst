Vt recovery trial (vt-trial)
============================

The stage-slack report of ``signoff-2`` finds five stages over 80 ps, and the architecture expects sizing and Vt to absorb such slack.
``flow/vt_recovery.tcl`` swaps cells to the RVT flavour of the same cell wherever setup allows.
ASAP7's L, SL and R masters share footprint, pins and pin shapes, so a swap moves no cell and no wire.
It was run by hand at 4 threads on a copy of ``5_2_detail_route.odb`` of ``signoff-2``, and is not yet a stage of the make flow.

Method
------

- The RVT LEF is read into the database, and the RVT twin of every LVT Liberty file at both corners.
- The kit's RVT SIMPLE file at FF is a later release whose XOR2, XNOR2 and HAxp5 carry an arc that the SS file lacks (STA-1111), so the fast corner would time them with SS tables. Those cells keep their flavour.
- Timing uses an OpenRCX extraction of the routes, read back as SPEF at both corners. A bare ``swapMaster`` drops estimated parasitics at the cell's nets and keeps annotated ones.
- Extraction drops the router's patch wires from the session's database, so the swaps are replayed on a fresh copy of the input, which is what the stage writes.
- L and SL logic cells and flops are candidates, and clock-network cells, clock gates, macros, ties, taps and fill are not. L goes to R, and SL tries R and then L.
- A full timing update takes about 40 s, so cells are swapped in rounds, one cell per slack value in each round. A round takes back the last round's swaps whose worst path fell under the 15 ps setup margin, or whose flop lost hold under 10 ps. 17 rounds ran.
- A final repair takes back the swaps around any endpoint that ended under a margin and worse than before, and around any new slew violation (276 swaps in two passes).
- The stage stops with an error if setup falls under the smaller of its start and the margin, if hold gets worse at either corner, if capacitance violations grow, or if a fault is left after the repair.

Placement and routing were compared through DEF written from the input and the output, with the flavour suffix stripped: the files were equal byte for byte.
The run took 8 min 35 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - measure
     - before
     - after
   * - setup WNS at SS (ps)
     - +19.02
     - +15.15
   * - hold at SS / FF (ps)
     - -10.40 / -3.16
     - +7.51 / +3.75
   * - standard-cell leakage at SS (uW)
     - 940.0
     - 552.8 (-41%)
   * - slew and capacitance violations
     - 0
     - 0
   * - cells swapped
     -
     - 35,543 of 53,339 candidates (28,644 logic and 4,859 flops L to R, 1,076 SL to R, 964 SL to L)

The hold miss at ``scan_in[10]`` disappears, because its port buffer became RVT.

.. list-table::
   :header-rows: 1

   * - stage (``scripts/stage_slack``, ps)
     - before
     - after
   * - interpolator sum, reader 1
     - 104.9
     - 18.1
   * - equalizer tap 7, reader 0
     - 82.4
     - 30.2
   * - error history
     - 192.1
     - 57.3
   * - path metrics
     - 171.2
     - 151.0
   * - early decision
     - 358.4
     - 225.5
   * - verdict
     - 5 of 41 outside (19.2 to 358.4)
     - 2 of 41 outside (15.2 to 225.5)

The worst paths into the path metrics share nearly every cell with paths of 16 to 48 ps, and only their last one or two cells serve that bank alone, so Vt cannot slow them further.
The early decision's worst path is the synchronous reset from ``u_rst_clk.rst``.
Both need the RTL (or the reset's structure) to change.

``repair_timing -recover_power`` was tried first on the global-route database.
At 10% it swapped 1,310 cells in 193 s and changed the width of 14, because the kit's Liberty has no footprint attribute for ``-match_cell_footprint`` to hold, and leakage fell only 1.4%.
At 100% it had made about 3,800 swaps after 13 minutes and was stopped.

Not run on the result: fill, the final stage, GDS, the views, ``signoff``, and leakage at TT. To make the stage part of the flow, the RVT Liberty files must be read by every later session before its database (``flow/open_stage.tcl``, the timing model and mode SDC sessions, ``scripts/clock_report`` and ``scripts/loop_latency.py``), the RVT LEF and GDS must join the views, RVT must be barred from the earlier repairs, and ``scripts/cell_report`` must count RVT apart. ``scripts/stage_slack`` already reads the RVT files, and stops on any cell that no Liberty file describes.
