rdch implementation
===================

rdch is built as one flat level on ASAP7 at the slow corner (SS, 0.63 V, 100 C).
Synthesis runs in OpenROAD-flow-scripts, and every later stage is our own Tcl script in ``flow/``, run by ``openroad`` on the database of the stage before it.
The Makefile drives both and keeps every product under ``build/``.

Floorplan
---------

Outline
^^^^^^^

The core is a 1.6:1 rectangle at 53% utilization, where utilization counts standard cells and macros over the core.
The outline was derived from the netlist of the RTL freeze, after the flops had been swapped for scan flops (see `Scan`_), so the figure is the one that the placed design starts from:

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.53}, \qquad
   H = \sqrt{A_{core} / 1.6}, \qquad W = 1.6\,H

:math:`H` is rounded up to whole rows (0.27 um) and :math:`W` to whole sites (0.054 um).
The die adds a margin of 1.08 um (four rows) on every side, which leaves room for the pins outside the rows.
The outline is frozen with the RTL: ``RDCH_DIE_WIDTH`` and ``RDCH_DIE_HEIGHT`` in ``flow/stages.mk`` hold the die of the freeze, and the floorplan stage builds that die, whatever netlist it reads.
It still derives the outline that 53% would give the netlist at hand and writes both, with the utilization that the frozen core gives, to ``build/flow/reports/2_1_floorplan.rpt``.
It stops if the frozen core is not a whole number of sites and rows (seen failing on a die width of 179.30 um), or if it is more than 5% short of the core that 53% needs (seen failing on a die width of 110.16 um).
Before the outline was frozen in the flow, the RTL changes after the freeze had moved it to 178.90 x 112.59 um in run ``signoff-4``.

For the RTL as synthesized at ``EQ_TAPS`` = 8 at the freeze:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, scan flops included
     - 7,891 um2
   * - macros (LEF outlines, 4 x 8.36 x 42.0 and 3 x 16.72 x 21.6 um)
     - 2,488 um2
   * - core at 53%
     - 19,583 um2
   * - core, rounded to rows and sites
     - 177.12 x 110.70 um
   * - die
     - 179.28 x 112.86 um

The plan's first estimate of 9,800 um2 for cells and macros gave a core of about 172 x 108 um.
The synthesized cells and macros take 10,379 um2, 6% more, so the core grew in proportion.
The swap to scan flops adds 0.073 um2 for each flop (466 um2 for 6,373 flops), which is counted in the cell area above.
At ``EQ_TAPS`` = 10 the same RTL synthesizes to 454 um2 more cells, so one more tap per reader adds about 227 um2 of cells and 430 um2 of core.

Macros
^^^^^^

The macro stage finds the SRAMs by master name and by the unit above them (``u_sbuf`` and ``u_sova``), sorts each group by bank number, and places them by rule.
Every macro sits against the core edge, so that no sliver of rows is left between a macro and the edge.
Each one is then moved inward, by less than one track, until its left edge lies on the site grid and its pins lie on M4 tracks.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - place
     - orientation
     - pins face
   * - sample bank 0, bank 1 (reader 0)
     - fakeram7_256x32
     - north-west corner, side by side
     - MY
     - east
   * - sample bank 2, bank 3 (reader 1)
     - fakeram7_256x32
     - south-west corner, side by side
     - R180
     - east
   * - traceback bank 0, 1, 2
     - fakeram7_128x64
     - east edge, bottom, middle and top
     - R0
     - west

The reasons follow the data flow.

- The sample buffers feed the front ends through their replay mux, and the front ends sit just east of them. The ``afe_`` pins take the band of the west edge between the two pairs.
- The two sample pairs are mirror images about the middle of the core (MY above, R180 below), so both readers see their address and control pins at the same distance from the front ends.
- Bank 0 faces the back of bank 1 across a 5 um channel, which carries its pin escapes. The 1 um of rows left between the two halos can take hold buffers for its inputs. The front-end logic starts beyond the 2 um halo east of bank 1.
- The traceback banks form a column on the east edge, pins to the west, so the backward pass and the output buffers sit on the pin side. The two gaps between the banks (about 23 um each) hold the output registers next to the ``dec_`` pins.

Every macro has a 2 um halo in which tapcell cuts the rows, so no standard cell is placed there.
The stage stops with an error if a macro lies outside the core or off the manufacturing grid, or if two macros are closer than two halos.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - placement
   * - ``afe_*``
     - west
     - M4
     - band between the sample pairs, clear of their halos
   * - ``dec_*``
     - east
     - M4
     - beside the two gaps of the traceback column, not beside the middle bank
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - north
     - M5
     - fixed on M5 tracks at the centre, ``clk`` in the middle
   * - ``apb_*``, ``fmt_*``
     - north
     - M5
     - between the sample pair and the traceback column, ordered by the pin placer
   * - ``scan_*``
     - south
     - M5
     - between the sample pair and the traceback column

Pins stand at least 0.4 um apart.
No pin is placed on the north or south edge above or below a macro, because the placer would pull its port buffer onto the macro.

Routing layers
^^^^^^^^^^^^^^

Signals are routed on M2 to M7, with M1 used only inside the cells, and the clock on M4 to M7.
The SoC routes across the block on one M7 track in three, so the power stage puts a routing blockage of one wire width on every third M7 track (counted from the die edge) over the whole die.
The LEF abstract must keep those tracks free as well.
M8 and M9 carry power only.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - purpose
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - rails on the cell rows
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um; 2.16 um over the macros
     - straps; over the macros they cross the SRAMs' supply pins, which are M4 bars
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um; 2.7 um over the macros
     - straps
   * - M7
     - vertical
     - 0.032 um
     - 5.376 um
     - one free track each for VDD and VSS between two reserved tracks
   * - M8
     - horizontal
     - 1.6 um
     - 5.4 um
     - straps, 1.1 um apart within a pair; 20 pairs, the last wholly under the core's north edge
   * - M9
     - vertical
     - 1.6 um
     - 10.8 um
     - straps, written as the block's supply pins; the first pair 4.7 um from the core's west side and the last about 5 um from its east side

The M7 straps are one track wide because the layer allows only the widths of its width table, and the narrowest one above a single track (0.16 um) would touch a reserved track.
Their pitch is 28 groups of three tracks, so every strap stays on free tracks.
They carry current only across the short distance between M6 and M8, and the straps of M8 and M9 spread it.
Each 32 nm M7 strap has 12.5 ohm/um at sign-off's sheet resistance, so M8 takes the pitch of M6, which keeps every run along M7 to an M8 strap under 2.7 um.
The straps over the macros belong to a macro grid that covers each SRAM's outline, inside its 2 um halo, so they never meet the core grid's straps, which stop at the halo.

Two rules of the kit are met by setting the via pitch:

- V6 cuts between M6 and M7 stand 0.078 um apart, because the stock arrays put them 34 nm apart where the rules want 45 nm.
- V8 cuts between M8 and M9 stand 0.114 um apart.

The platform gives M8 and M9 no resistance, which stops any drop analysis. Every stage therefore sets 8.4e-3 and 8.9e-3 (the extraction rules' figures) for them.

The budget for static drop is 3% per rail, fed from the M9 straps.
Sign-off's drop analysis takes each SRAM's power from its Liberty at the workload's activity and adds the figure per macro of ``signoff/rdch.limits.toml`` (3 mW for each 256x32 and 4 mW for each 128x64).
In run ``signoff-5`` that gave 5.8 mW for each 256x32 (2.8 mW from the Liberty) and 6.9 mW for each 128x64 (2.9 mW), about 8.3 mA and 9.8 to 9.9 mA at 0.70 V, and 44.0 mW for the seven, of which 20.0 mW came from the Liberty.
Run ``signoff-4`` had M8 and M9 at a 21.6 um pitch, repeated from the core's lower left, so the last M8 pair ended 16 um short of the north edge and the last M9 pair 17 um short of the east edge, and the SRAMs of the east column drew their 6.9 mW each (the same split as in ``signoff-5``) through M5 and M7 straps: it read 4.33% on VDD and 5.73% on VSS at ``u_sova.bank2``.
In run ``grid-trial`` (see ``runs/``) the grid was then tried on a copy of that run's final database (signal wires removed, grid rebuilt by pdngen, sign-off's drop script with the same instance powers and the new M9 straps as sources); that procedure gave back the run's 4.33% and 5.73% on the old grid.

.. list-table::
   :header-rows: 1

   * - trial grid
     - VDD
     - VSS
   * - grid of ``signoff-4``
     - 4.33%
     - 5.73%
   * - M8 and M9 pairs at 10.8 um
     - 1.68%
     - 2.28%
   * - M8 (1.0 um straps) at 5.4 um, M9 at 10.8 um
     - 2.25%
     - 1.17%
   * - M8 and M9 (1.0 um straps) at 5.4 um
     - 2.23%
     - 1.12%
   * - M8 and M9 at 10.8 um, M5 at 1.08 um and M6 at 2.7 um over the macros
     - 1.46%
     - 1.80%
   * - M8 (1.6 um) at 5.4 um, M9 at 10.8 um, M5 at 1.08 um and M6 at 2.7 um over the macros
     - 0.86%
     - 1.06%
   * - the same with M5 at 2.16 um over the macros (the grid of ``flow/pdn.tcl``)
     - 0.95%
     - 1.13%

The worst node stayed on a 128x64 SRAM in the trials where it was looked at, so the grid over the macros matters as much as the top straps.
The grid in ``flow/pdn.tcl`` takes the last line, which leaves more M5 tracks over the macros than 1.08 um does for less than 0.1 point more drop.
Run ``signoff-5`` read 0.87% on VDD and 1.14% on VSS on this grid, at ``u_sova.bank2`` and ``u_sova.bank1``.

pdngen trims each M7 strap to the last strap that it joins, and the M7-M8 arrays carry no M7 of their own beyond their cuts.
In ``signoff-5`` the M8 pairs repeated up to the north edge, where the last pair did not fit, and pdngen placed its VSS strap alone (y 108.78 to 110.38 um).
The VSS straps of M7 ended on that strap's top edge, 4 nm past the top cut, where the rules want 11 nm (V7.M7.EN.1), and sign-off's DRC found it.
The M8 pairs now stop at the last one that fits whole under the north edge, which ``flow/pdn.tcl`` counts from the core height (20 pairs, the last VDD strap ending 4.1 um below the edge).
Every M7 strap then ends at the north on an M6-M7 array, which keeps 11 nm of M7 beyond its cuts, and the grid stage measures every M7-M8 array against its strap and stops with FLW-0115 if an end cut has less.

Run ``grid-edge`` (see ``runs/``) built the grid stage on the floorplan database of ``signoff-5`` and tried the grids below with the procedure of ``grid-trial``, on the final database of ``signoff-5`` and that run's instance powers.

.. list-table::
   :header-rows: 1

   * - trial grid
     - VDD
     - VSS
     - V7.M7.EN.1
   * - grid of ``signoff-5``
     - 0.87%
     - 1.14%
     - 29 arrays
   * - M8 pairs offset 2.0 to 2.8 um (no lone strap)
     - 1.09% to 1.28%
     - 0.84% to 1.16%
     - none at 2.0, 2.4 and 2.7 um, the others not built
   * - M8 pairs starting with VDD, offset 0.2 to 2.5 um
     - 0.95% to 1.15%
     - 0.91% to 1.15%
     - not built
   * - M8 pairs of ``signoff-5`` without the lone strap (the grid of ``flow/pdn.tcl``)
     - 0.87%
     - 1.14%
     - none

Moving the pairs shifts every M8 strap against the macro grid's M6 straps, which moved the worst node between ``u_sova.bank0``, ``bank1`` and ``bank2`` and raised the drop on one rail or the other.
Leaving out the lone strap left the worst drop of both rails and its node unchanged.

Clocking
--------

The clocks enter at the north centre, and ``flow/cts.tcl`` builds both trees in one call of the tree builder.

- The wires of the tree are estimated on M5 (set_wire_rc -clock -layer M5), because the platform's default of 51 ohm/um for clock wires is more than twice M5's, and the tree is routed on M4 to M7.
- The buffers are ``BUFx12`` at the root and ``BUFx8`` or ``BUFx12`` below it, all LVT.
- The seven SRAM clock pins hang on the register tree. Before the tree is built, each is taken off the clock net, and the scan flop nearest to it on that net is recorded. Afterwards the pin joins that flop's leaf net, so the macros share the leaf buffers of the registers around their pin faces instead of getting a macro tree of their own that would run ahead of the registers.
- The 172 clock gates of the RTL are ``ICGx2`` cells instantiated through ``rdch_clock_gate``. The builder gives each gate's branch a tree of its own and balances it against the free registers only coarsely. On the first tree the gated branches arrived from 301 to 408 ps at the slow corner and the free registers from 369 to 438 ps, so the gain and offset loops' output registers sat 66 ps ahead of the mean and the sector counter 72 ps.
- The stage therefore measures each gate's branch (the mean slow-corner latency of the registers below it) against the mean of the free registers of its clock, and puts one ``BUFx2`` ahead of the gate for every 20 ps that the branch is early. Three passes, with legalization and new estimates between them, left 98 delay buffers and every branch within 20 ps of the mean.
- The SDC is read again with ``::clock_tree_built`` set, so that the port budgets count from the registers' mean arrival, and setup and hold are repaired on the propagated tree in ``flow/cts_repair.tcl``.

The latencies that the tree gives at each corner, and the skew, are reported by ``scripts/clock_report`` on the routed design.

Constraints
-----------

The SDC is in ps and fF.
Each mode file sets its clocks and the scan enable, sources ``constraints/rdch_common.sdc`` for what the modes share, and then sets its own port budgets.

.. list-table::
   :header-rows: 1

   * - file
     - clk
     - pclk
     - setup uncertainty
     - scan_en
     - port budgets
   * - ``constraints/rdch_func.sdc``
     - 1,000 ps
     - 4,000 ps
     - 30 ps (clk), 120 ps (pclk)
     - 0 by case analysis
     - the specification's, below
   * - ``constraints/rdch_shift.sdc``
     - 10,000 ps
     - 10,000 ps
     - 30 ps
     - free, against both clocks
     - 4,000 ps on every port
   * - ``flow/rdch_flow.sdc``
     - 1,000 ps
     - 4,000 ps
     - 30 ps (clk), 120 ps (pclk)
     - free, against ``clk``, hold only
     - as in ``rdch_func.sdc``

Hold uncertainty is 8 ps on both clocks in every mode.
The flow's file sources the functional one and then removes the case analysis on ``scan_en``, so the shift paths from one flop to the next scan input are timed, and repaired for hold, together with the functional paths.

The common file sets:

- derates of 5% early and late on cells and nets, and 10% on the cell delays of both SRAMs, whose views are typical only
- ``BUFx2_ASAP7_75t_L`` as the driver of every input, and 5 fF on every output
- the mean clock arrival at the registers through ``at_mean_arrival``, which every port budget counts from
- the bounds on the asynchronous resets and on the crossings

.. list-table:: Functional port budgets
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``afe_sample0``, ``afe_sample1``
     - clk
     - 400 ps in
   * - ``fmt_read_gate``, ``fmt_servo_gate``
     - clk
     - 450 ps in
   * - ``dec_*``
     - clk
     - 500 ps out
   * - ``afe_gain*``, ``afe_offset*``
     - clk
     - 550 ps out
   * - ``apb_*``
     - pclk
     - 1,800 ps in and out
   * - ``scan_en``
     - clk
     - 400 ps in, held at 0 by case analysis
   * - ``scan_in[0]`` to ``scan_in[12]``
     - clk
     - 400 ps in
   * - ``scan_in[13]`` to ``scan_in[15]``
     - pclk
     - 400 ps in
   * - ``scan_out[0]`` to ``scan_out[12]``
     - clk
     - 500 ps out
   * - ``scan_out[13]`` to ``scan_out[15]``
     - pclk
     - 500 ps out

Every minimum delay is 0.
In shift mode the tester drives and samples every port 4,000 ps (40% of the period) after the mean clock arrival, against the same clock as in functional mode, and ``scan_en`` against ``clk`` (see `Scan enable`_).

Every exception has its reason in a comment right above it:

- ``rst_n`` and ``presetn`` reach only the first stage of their reset synchronizers. Each has an input delay of 0 against its own clock, so that the first stage is a constrained endpoint, a ``set_max_delay -ignore_clock_latency`` of one period of that clock, and ``set_false_path -hold``.
- The crossings between ``clk`` and ``pclk`` are bounded to 1,000 ps in both directions by ``set_max_delay -ignore_clock_latency``, with ``set_false_path -hold``. They are levels into two-flop synchronizers and words held by a request or acknowledge level. There are no clock groups and no full false paths.

Scan enable
^^^^^^^^^^^

``scan_en`` drives the SE pin of every scan flop, the test enable of every ``rdch_clock_gate`` and the AND2 at the end of each chain, through a buffer tree that the flow builds.

- In functional mode it is held at 0 by case analysis, so only the D paths and the clock gates' own enables are timed.
- In shift mode it is free, because a tester moves it between shift and capture on the shift clock. Every scan flop is then timed on both SI (shift) and D (capture) at 100 MHz, and ``scan_en`` itself is timed at the SE pins, at the clock gates' test enables and through the chain-end gates to ``scan_out``.

In shift mode ``scan_en`` has the tester's budget of 4,000 ps (maximum) and 0 (minimum) against ``clk``, like the other tester inputs of chains 0 to 12.
Its paths into the ``pclk`` flops, clock gates and chain ends are a crossing, where the 1,000 ps bound between the clocks would hold a tester input to 1 ns, so a ``set_max_delay -ignore_clock_latency`` of one shift period (10,000 ps) from ``scan_en`` to ``pclk`` replaces it there, and the crossing's hold exception stands.
Sign-off accepts a bound on a crossing but not a false path: a first version with the budget against both clocks and a false path for each clock's copy into the other domain failed its ``constrained`` and ``exceptions`` checks on the placed database.
The rise of ``scan_en`` after capture must reach ``scan_out`` before the tester samples the first bit of the unload, so the path through the chain-end gates stays timed, with the 2,000 ps that the input and output budgets leave.
The flow's SDC times ``scan_en`` against ``clk`` only and for hold only, so the flow does not repair its hold at the ``pclk`` registers, and shift mode does not time that hold either.

Run ``scan-enable-sta`` (see ``runs/``) timed the shift mode on the routed database of ``signoff-5``. The worst setup from ``scan_en`` was +1,590.7 ps at SS (to ``scan_out[15]`` through a chain-end gate) and the worst hold +3.7 ps at FF (at an SE pin), on a tree of 151 buffers with no slew, capacitance or fanout violation.
The sign-off command has not yet been run on this shift SDC.

Flow
----

Each stage reads the database of the stage before it and writes its own to ``build/flow/results/``, with its log in ``build/flow/logs/`` and its reports in ``build/flow/reports/``.
``scripts/run_stage`` hashes the contents of everything a stage reads (its script, ``flow/open_stage.tcl``, the SDC, the input database, and the settings it takes from ``flow/stages.mk``) and skips the stage when the hash equals the one stored beside its output.
``flow/open_stage.tcl`` reads the Liberty files of the slow and fast corners (LVT and SLVT, with the SRAMs' typical views at both), the database and the flow SDC, and sets the parasitics, the routing layers and the cells barred from use. Setup is repaired at the slow corner and hold at both.
The stages after Vt recovery also read the RVT Liberty files, whose names only their commands carry (``RVT_ENV`` in the Makefile), so that no earlier stage can choose an RVT cell.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
   * - ``1_synth``
     - ``flow/config.mk``
     - OpenROAD-flow-scripts synthesis with the slang frontend at the WC corner, LVT first and SLVT allowed, no adder map, ``-noabc`` before its own ABC mapping, ABC's speed script
   * - ``2_1_floorplan``
     - ``flow/floorplan.tcl``
     - scan flop swap, outline, rows and tracks
   * - ``2_2_macro_place``
     - ``flow/macro_place.tcl``
     - SRAM placement and its legality
   * - ``2_3_pins``
     - ``flow/pins.tcl``
     - pins by side
   * - ``2_4_tapcell``
     - ``flow/tapcell.tcl``
     - rows cut around the macro halos, taps every 25 um and at every row end
   * - ``2_5_pdn``
     - ``flow/pdn.tcl``
     - power grid, M7 reservation, supply checks, V7 enclosure at the M7 strap ends
   * - ``3_1_global_place``
     - ``flow/global_place.tcl``, ``flow/scan_stitch.tcl``
     - constraint check, tie cells, port buffers, timing-driven global placement, scan chains
   * - ``3_2_resize``
     - ``flow/resize.tcl``
     - ``repair_design`` for slew, capacitance and fanout
   * - ``3_3_detail_place``
     - ``flow/detail_place.tcl``
     - legalization, mirroring, placement and grid checks, timing report
   * - ``4_1_cts``
     - ``flow/cts.tcl``
     - clock trees, SRAM clock pins on the register tree (each on a BUFx12 leaf of its own), delay buffers ahead of early clock gates, SDC read again on the tree
   * - ``4_2_cts_repair``
     - ``flow/cts_repair.tcl``
     - setup repair at the slow corner with a 15 ps margin, hold repair at both corners with a 10 ps margin, legalization
   * - ``5_1_global_route``
     - ``flow/global_route.tcl``
     - pin access, global route (overflow stops it), electrical repair on routed estimates to 70% of each slew limit, timing repair, incremental rerouting, antenna repair
   * - ``5_2_detail_route``
     - ``flow/detail_route.tcl``
     - detailed route on M2 to M7 (M1 inside the cells), antenna check and repair rounds, at 12 threads
   * - ``5_2_vt_recovery``
     - ``flow/vt_recovery.tcl``
     - swaps LVT and SLVT cells to RVT of the same footprint where setup keeps 15 ps and hold 10 ps, on OpenRCX parasitics; no cell or wire moves (method in ``runs/vt_trial.rst``)
   * - ``5_3_fill``
     - ``flow/fill.tcl``
     - fillers of each threshold's implant, RVT included
   * - ``6_final``
     - ``flow/final.tcl``
     - extraction with the kit's rules, timing at both corners on the extracted parasitics, final database, DEF and netlist

Global route holds back 0.5 of M2, 0.4 of M3, 0.25 of M4 and 0.15 of M5 to M7, while placement sees 0.25 on every layer.
The routed wire of a net with about 100 loads came out of detailed routing with 40% more slew at its far loads than the global-route estimate gave (235 against 332 ps in run ``signoff-10``, over the 320 ps limit), so the repair at global route aims at 70% of each slew limit. A cap of 50 loads per net, tried first in run ``signoff-11``, put ``BUFx2`` fanout buffers on the ``scan_en`` tree, and 2,359 of its SE pins then read up to 415 ps at sign-off.

The setup margin at the tree comes from the first trial: the design met setup after the tree's repair (-0.09 ps) and read 58 ps short at global route, where the repair then took 25 minutes.
The hold margin leaves room for the top's flat timing, which reads hold inside a block a few ps worse than the block alone.
The flow SDC leaves ``scan_en`` free, so that hold is repaired on the shift paths too, and takes its setup out (``set_false_path -setup -from scan_en``), because the functional mode holds it still and the shift mode times it at 100 MHz.
Timed at 1 GHz from a 400 ps input delay, its 6,400 loads put every register in reach of a -182 ps path on the first trial.

Synthesis bars the platform's weakest drives (``*x1p*`` and ``*xp*``), the scan flops and clock gates, and ``DFFHQx4``, which has no scan twin.
The list goes on make's command line, because the platform's configuration overwrites ``DONT_USE_CELLS``.
The later stages free the scan flops and clock gates for resizing.
OpenROAD runs with a fixed count of threads, whatever the machine has: ``NUM_CORES`` (8 in ``make signoff``) in every stage but detailed routing, which takes ``ROUTE_CORES`` (12).
Results repeat at a fixed count.

Input ports are repaired for hold against an arrival 20 ps earlier than the specification's budgets (``flow/rdch_flow.sdc``).
A port's budget counts from the registers' mean clock arrival, and the register that captures a port moves against that mean between the tree's estimate and the routed wires.
In run ``signoff-2``, ``scan_in[10]`` met hold by 10 ps after the tree's repair and missed it by 4.45 ps at sign-off, with its capturing register 42 ps behind the reference register.
Sign-off and the views read the budgets of ``constraints/`` unchanged.

Global placement aims at a density of the placer's lower bound plus 20% of the remaining space.
Its routability-driven mode is off, because on this design it ran 22 rounds without reaching its target, changed the congestion figures by a few percent and took most of the stage's 23 minutes.
The flow stops:

- in every stage, when a name in the SDC matches nothing
- at macro placement, on an illegal macro
- at the power grid, and after each later stage that adds cells, on a supply pin without a net
- at the power grid and after detailed placement, when ``check_power_grid`` finds an unconnected shape or instance
- at global placement, when ``check_setup`` finds an unconstrained endpoint, an input without a delay or an output without one
- after detailed placement, when ``check_placement`` finds an overlap or a cell off its site

Scan
^^^^

Synthesis maps every flop to ``DFFHQN``.
The floorplan stage replaces each by the ``SDFH`` cell of the same drive and Vt, keeping the instance name, connects SE to ``scan_en`` and loops SI back to the flop's own QN.
Right after global placement, ``flow/scan_stitch.tcl`` stitches sixteen chains from ``scan_in[i]`` to ``scan_out[i]`` and writes ``build/flow/reports/scan_chains.txt`` with one line per flop (chain, position, instance, clock).

A flop belongs to the clock port that its CLK net reaches through buffers and clock gates, and no chain holds flops of both clocks.
We split the chains so that the longest one is as short as it can be.
Two ``pclk`` chains would have narrowed the spread between the domains, but they would hold 472 flops each, and shift time follows the longest chain.
The ``pclk`` chains take the highest indices.
The SDC times the ports of chains 13 to 15 against ``pclk`` and the others against ``clk``, with 400 ps in and 500 ps out in ``func`` and 4 ns in ``shift``.
The stage stops when a scan port is timed on another clock than its chain, so a new split must be carried into the SDC.
The chain report of run ``signoff-5`` gives the split below.

.. list-table::
   :header-rows: 1

   * - clock
     - flops
     - chains
     - lengths
   * - ``clk``
     - 5,401
     - 0 to 12
     - 7 of 415, 6 of 416
   * - ``pclk``
     - 944
     - 13 to 15
     - 314, 315, 315

Within a domain the flops are sorted along a Hilbert curve over the die and cut into runs of equal length, so that each chain covers a compact patch.
Each run is entered from the end nearer its ``scan_in`` pin.
Its first and last flops are the ungated flops nearest the run's ends, because the port skew check holds port registers to the mean clock arrival.
Some chains (the output buffer rows and the register file shadows) have no ungated flop at one end, and the stage says so in an info line.
No chain ends on the first stage of a synchronizer or the second stage of a reset synchronizer, whose QN would then drive ``scan_out`` as well as the next stage.
The links between flops add up to about 11.9 mm.

The RTL ties ``scan_out`` low, so the tie step leaves a tie cell on each port buffer.
The script removes it and drives the port buffer from the last QN through an AND2 with ``scan_en`` beside the last flop, so that the port stays low in functional mode as the RTL and the testbench have it.
Run ``signoff-2`` had a BUFx2 there, and every gate-level run on its final netlist failed on the testbench's rule that ``scan_out`` is low.
Without a gate or buffer the port wire loads a functional output, which took a trial placement from -23.5 ps to -70.1 ps of setup slack (138 of the 152 failing paths started at the last flop of one chain).
Each ``scan_in`` drives the first SI through a BUFx2 at its pin.
The scan pins were placed before any chain existed, so the ``scan_in`` pins sit together at x of about 25 to 28 um and the ``scan_out`` pins at about 92 to 95 um, and a port wire can run about 150 um.

``scripts/check_floorplan`` walks each chain from ``scan_in[i]`` through SI and QN to ``scan_out[i]``.
Buffers may sit on a link, and an odd number of inverters fails it. The AND2 at a chain's end is passed through at A when its B comes from ``scan_en`` through buffers only.
It also checks that every chain holds flops of one clock, that the chains of a domain differ by one flop at most, that no chain ends on an early synchronizer stage, that every scan flop is on a chain, and that the chain report matches the database.

``make scan-shift`` runs ``scripts/scan_shift`` on ``build/flow/results/6_final.v``, which shifts a pattern through every chain in Icarus with ``scan_en`` high and both clocks running.
It uses the kit's combinational models, its own models of the scan flop and clock gate (the kit's change their output at the clock edge itself), and port-only SRAM models.
Each chain gets 64 random bits followed by zeros.
Its ``scan_out`` must stay unknown for exactly the chain's length and then return the driven bits, inverted when the length is odd.
The script prints one line per chain and a final verdict, and it fails on any compiler message, missing file or time-out.
It takes about 30 s.
It does not cover capture, ``scan_en`` transitions or the order of flops inside a chain, which the chain report check covers.

The timing of ``scan_en`` itself is left to the shift mode at sign-off (see `Scan enable`_).

Views
-----

``make gds`` and ``make views`` write the hand-off views from the final database, ``build/flow/results/6_final.odb`` and its DEF.
Both run ``make final`` first, and each session goes through ``scripts/run_stage``, so it is skipped when nothing that it reads has changed.
The logs are ``build/flow/logs/6_gds.log`` and ``build/flow/logs/views_*.log``.
Every session checks what it wrote and stops the target on a fault. A faulty view is renamed to ``*.bad``, and a faulty GDS is not written.

.. list-table::
   :header-rows: 1

   * - view
     - written by
     - checked for
   * - ``build/flow/results/6_final.gds``
     - ``scripts/gds``: KLayout reads the DEF with the platform's layer map and the technology, cell and SRAM LEFs, and merges the kit's LVT and SLVT cell layouts
     - a layout for every cell but the two SRAMs, as many cells as the DEF's components, and each via placed as often as the DEF's wiring names it
   * - ``build/views/rdch.lef``
     - ``flow/abstract.tcl``: ``write_abstract_lef -bloat_occupied_layers``, then M7 and M9 rewritten
     - every port as a pin with its direction, VDD and VSS equal to the grid's M9 pins, M1 to M6 and M8 obstructed over the die, M7 free exactly at the reserved tracks, no M9 obstruction, no M7 or M9 metal of the block where the abstract says the layer is free, and a clean read by OpenROAD as a macro
   * - ``build/views/rdch.v``
     - ``flow/abstract.tcl``: ``write_verilog`` without taps and fill and without supply ports
     - the block's ports, the database's cell and scan flop counts, and a load on every ``scan_in``
   * - ``build/views/rdch_slow.spef``, ``rdch_fast.spef``
     - ``flow/parasitics.tcl``: OpenRCX with the platform's rules
     - one net for each routed signal net, none without capacitance
   * - ``build/views/rdch_ss.lib``, ``rdch_ff.lib`` (max models) and ``rdch_ss_min.lib``, ``rdch_ff_min.lib`` (min models)
     - ``flow/timing_model.tcl``: ``write_timing_model``, one session for each corner with only that corner's Liberty loaded, and the arcs then moved to the block's derated timing (below)
     - every port as a pin, a setup arc on every input but the clocks, a clock-to-output arc on every output, tree latency on both clocks, VDD and VSS as pg_pins, each output of the fast max model faster than in the slow one, moved tables in both models, and a clean read of both by OpenSTA
   * - ``build/views/rdch_func.sdc``, ``rdch_shift.sdc``
     - ``flow/mode_sdc.tcl``: ``write_sdc`` after reading the committed mode SDC, with both corners loaded as in the flow
     - the mode's clock periods, ``scan_en`` held at 0 in func and in shift with a minimum and a maximum delay against ``clk`` and the shift-period bound into ``pclk``, a minimum and a maximum delay on every port but the clocks, and every kind of constraint that the committed files set

Notes on the views:

- The kit ships a layout for neither ``fakeram7_256x32`` nor ``fakeram7_128x64`` (the platform's GDS folder holds only the cell libraries), so both stay empty cells in the GDS. Sign-off takes them as black boxes drawn as their LEF pins.
- The DEF's vias are counted against the GDS because KLayout drops a via that it cannot resolve with a warning only. The LEFs are given by absolute path, since the platform's technology file counts its LEF paths from the DEF's folder.
- In the abstract, every third M7 track from the first (934 of 2,801) is left free together with the layer's spacing on each side, a slot of 0.096 um. The obstruction strips between the slots are 0.096 um wide and cover the two tracks that the block uses. M8 is obstructed over the die, and M9 holds only the supply pins, which are the block's only M9 metal, so that the SoC's grid can land on them.
- The abstract's check first found the grid's M7 straps 16 nm from the wire of the reserved track beside them, where the rules want 32 nm, because pdngen's offset places a strap's centre and the power stage had subtracted half a width. The straps now sit on their tracks.
- The check of M7 reads the grid, the routed segments and vias, and the pins. The router's patches lie along their wires and are not read, because the wire decoder gives their corners only through arguments that Tcl cannot pass.
- The netlist has no supply ports. The timing models give VDD and VSS as pg_pins and the LEF and GDS carry them, and no hand-off flow links the netlist by its supplies.
- The platform's extraction rules hold one process corner, so both SPEF files carry the same parasitics and the corners differ only in their Liberty.
- The timing models are written from ``constraints/rdch_func.sdc`` with ``scan_en`` left free, so that they also carry the arcs of ``scan_en`` and of the shift paths. The session sets ``::rdch_ideal_drive``, which makes ``constraints/rdch_common.sdc`` leave out ``set_driving_cell``, because ``write_timing_model`` would add the driver's delay to every arc. The models' clock source latency is 0.
- ``write_timing_model`` applies no ``set_timing_derate`` (its output was the same at derates of 1.0, 1.05 and 1.2 on the database of run ``signoff-8``) and writes one clock-to-output arc per output, from the latest path. The session therefore times every port twice before it moves the arcs: with the SDC's derates, and for the inputs again with ``unset_timing_derate``.

  - An input's setup and hold arcs grow by the margin that the derates take from its worst path inside the block. The margin is the setup slack plus the arrival at the port, or the hold slack less it, so that the port budget, which follows a register's clock arrival and so the derates too, drops out.
  - ``rst_n`` and ``presetn`` are bounded by ``set_max_delay -ignore_clock_latency`` into the first stage of their synchronizer. ``write_timing_model`` credits their setup arcs with the capturing tree's latency, which the exception removes, so their arcs are set to the delay inside the block and the setup time.
  - A clock-to-output arc keeps the writer's slope over the load and is moved so that, at the SDC's load on the port plus the pin's own capacitance (which OpenSTA adds to the load), the max model gives the latest derated arrival of a path from a register or SRAM of the block, and the min model the earliest. A combinational arc (``scan_en`` to the gated chain ends) is set the same way to the latest or earliest derated delay inside the block from its input.
  - The models then carry the block's OCV, so an SoC that derates its own cells keeps the derate of ``rdch`` at 1.0. The min model is read with ``read_liberty -min`` and the max model with ``-max``; the input arcs of the two are the same.
- The mode SDC files come from ``write_sdc``. ``at_mean_arrival`` is resolved there to a named reference register, so the files need neither the sign-off installation nor ``constraints/rdch_common.sdc``, and the registers they name are leaf cells of ``rdch.v``.

Reports
-------

Four scripts of our own measure the targets that ``signoff`` does not.
Each prints a table and a closing PASS or FAIL line, writes both to ``build/reports/``, and exits non-zero on a miss, a missing input, a line it cannot read or a tool error.
By default they read the routed database ``build/flow/results/6_final.odb`` and its netlist ``6_final.v``.
On a routed database they extract parasitics themselves with OpenRCX (``rcx_patterns.rules`` of the platform), and on a placed one they use placement estimates.
Timing is in mode ``func`` at SS with the slow Liberty files of ``RDCH_LIBS``, and the clocks are propagated once a tree exists (``clock_tree_built`` is set before the SDC is read).

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - report
     - passes when
   * - ``stage-slack``
     - ``scripts/stage_slack``
     - ``stage_slack.txt``
     - every stage on the timing loop and through the equalizer ends with a worst setup slack between 0 and 80 ps at SS
   * - ``clock-report``
     - ``scripts/clock_report``
     - ``clock_report.txt``
     - both clocks are measured at SS and FF (no bound is checked)
   * - ``cell-report``
     - ``scripts/cell_report``
     - ``cell_report.txt``
     - SLVT cells are at most 32% of the logic cells
   * - ``latency-netlist``
     - ``scripts/loop_latency.py --netlist``
     - ``loop_latency.txt``
     - the loop count in the netlist equals ``LOOP_EDGES_*`` at every window offset, and is at most 15
   * - ``detector-latency``
     - ``scripts/detector_latency``
     - ``detector_latency.txt``
     - the first and last data bit of a sector leave the routed netlist 401 cycles after their samples, one bit per data sample

``make reports`` runs all five, goes on past a failing one and fails at the end if any failed.
``REPORT_DB``, ``REPORT_NETLIST`` and ``REPORT_DIR`` point them at another database, netlist or folder.

Stage slack
^^^^^^^^^^^

A stage is named by the register bank that it ends at, and the script finds each bank by a pattern on the instance names that synthesis keeps from the RTL.
Its slack is that of the worst register-to-register path into any D pin of the bank, so a reset or configuration path counts when it is the worst one, and the report names the bank where that path starts.
The banks held to 0 to 80 ps are the following, for both readers where each reader has its own:

- the interpolator products and output ``z``
- every equalizer chain register (taps 1 to ``EQ_TAPS`` - 1, with ``EQ_TAPS`` read from ``rtl/rdch.sv``) and the partial sum
- the error history (``u_npbm.error_prev``), both prediction terms (``u_npbm.first``, ``u_npbm.second``) and the branch metrics
- the path metrics, whose bank also holds the borrows out of the two low bits of the pairwise metric differences (``u_acs.low_borrow``), formed from the new metrics in the ACS stage
- the early decision, whose bank holds ``u_acs.early_bit`` and each reader's ``u_fe*.u_timing.newest_product``, formed from ``early_next`` in the same best-state stage
- the TED target products and partial error, the proportional and increment terms, the integrator and the phase register

The window (with the input register), the regressor lines, the TED's delayed copies (``p_delay1``, ``g0_product_prev``, ``g1_product_prev``, ``early_prev``) and the LMS update (``y_sum``, the error candidates, halves and sign, the coefficient stores) are listed with their slack and not judged.
The delayed copies only align the TED's inputs with the early decisions, so they are storage like the window.
The LMS update is neither on the loop's data path nor on the equalizer's, and the ACS word and relative metrics, which only feed the backward pass, are not listed.
A pattern that matches no register stops the report, and so does a chain register outside the taps listed.

Clock report
^^^^^^^^^^^^

The sinks of ``clk`` and ``pclk`` are the register and SRAM clock pins, without the clock gates.
The latency of a sink is the mean of the early and late arrival of the rising edge with the SDC's derates, and the report gives its least, mean and largest value and the skew between them, for the registers, the SRAMs and both together.
``report_clock_skew`` adds its setup and hold skew, which include the clock uncertainty, CRPR and the enable checks at the clock gates.
SS and FF each have an openroad session of their own, because with both corners loaded the latencies mix.
The specification gives no bound on latency or skew, so the report checks none, and it stops if the specification gains one.

Cell report
^^^^^^^^^^^

Cells are sorted by their LEF class, in which fill and decap cells are ``CORE SPACER``, taps ``CORE WELLTAP`` and ties ``CORE TIEHIGH`` or ``CORE TIELOW``.
Utilization is stated two ways:

- standard cells (ties included, fill, decap and taps left out) over the core area minus the macro outlines
- standard cells and macros over the core area, which is the floorplan's definition and its 53% target

The SLVT share is the count of cells whose master ends in ``_SL`` over all standard cells except fill, decap, taps and ties. RVT cells (``_R``, from Vt recovery) are counted in a row of their own.

Loop latency on the netlist
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``scripts/loop_latency.py --netlist FILE`` reads the flat gate netlist, takes pin directions and register cells from the Liberty files of ``RDCH_LIBS``, and counts the loop as the RTL mode does.
Clock pins, and SI and SE of the scan flops, are not followed, so the scan chains give the count no shortcut.
Window position 0 is found under its alias ``sample_q`` as well as under ``window``.

Detector latency on the netlist
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We measure the detector's output latency on the routed netlist with ``make detector-latency``, which simulates the netlist with the kit's RVT cell models on the reset bench's sector and writes ``build/reports/detector_latency.txt``.
The first data sample is located from the rise of ``dec_sync_found`` (nine edges earlier), and the last is the last sample of the read gate.
We count the edge that captures a sample as edge 1, as the specification does for the timing loop.
The expected 401 cycles are read from the specification's table of sizes and margins when the script runs.
On the routed netlist of run ``signoff-7`` both the first and the last data bit left the block 401 cycles after their samples, and ``dec_valid`` was high for 158 cycles in one run, one per data sample (``DETECTOR LATENCY PASS``).
A copy of that netlist with the ``dec_valid`` port register bypassed measured 400 cycles and failed.
The case is one short sector at the middle window offset, so other offsets and replays rest on the bench's cycle-exact comparison with the model.

Model comparison
^^^^^^^^^^^^^^^^

``make model-compare`` runs ``scripts/model_compare``, which times the ports of the routed block and of its timing models under the same constraints and compares them port by port.
It reads the views in ``build/views/`` and the final database that they were written from, and writes ``build/reports/model_compare.txt``.
``make reports`` does not run it.

Each corner has two openroad sessions of its own, because OpenSTA mixes the corners when both are loaded:

- The flat session reads the final database, the view SPEF of the corner (``rdch_slow.spef`` or ``rdch_fast.spef``) and the cell Liberty of the corner with the RVT twins of its LVT files.
- The model session reads the same cell Liberty, the max model (``rdch_ss.lib`` or ``rdch_ff.lib``) with ``read_liberty -max`` and the min model (``rdch_ss_min.lib`` or ``rdch_ff_min.lib``) with ``-min``, and a generated top that instantiates ``rdch`` with every signal port wired to a top port of the same name. The technology LEF and ``rdch.lef`` are read only so that openroad can link the top. The SDC's cell derate is set to 1.0 on the models, which carry the block's derates already.

Both sessions time the ports as ``flow/timing_model.tcl`` does when it writes the models: ``constraints/rdch_func.sdc`` with ``::clock_tree_built`` and ``::rdch_ideal_drive`` set, ``scan_en`` released from its case analysis, clock source latency 0 and propagated clocks.

The port budgets need care, because ``at_mean_arrival`` refers them to a register near the mean clock arrival and the model has no registers.
The flat session records every ``set_input_delay`` and ``set_output_delay`` with its reference pin and that pin's late and early clock arrival.
The model session moves the same call by those arrivals, the late one for ``-max`` and the early one for ``-min`` as OpenSTA applies a reference pin, so that an input delay grows by the arrival and an output delay shrinks by it.
Both sessions then see identical budgets.

The slack of a data port (every port but ``clk``, ``pclk`` and the supplies) is that of its worst setup or hold path, from the input or into the output, over all path groups.
For each corner and port group (``afe_``, ``fmt_``, ``dec_``, ``apb_``, ``scan_``, and ``rst_n`` with ``presetn`` as resets) the report gives the worst flat and model slack and the largest difference, where a difference is model minus flat slack.
Every fault follows, and then the verdict.

.. list-table::
   :header-rows: 1

   * - fault
     - condition
   * - missing
     - a port of the block without a pin in the model, or a pin of the model that the block lacks
   * - direction
     - a pin with another direction than the port, or a clock on one side only
   * - untimed
     - a setup or hold check that one side times and the other leaves untimed
   * - optimistic
     - model slack more than 1 ps above the flat slack, which would hide a miss at the top
   * - pessimistic
     - model slack more than 5 ps below the flat slack

We allow 5 ps of pessimism because, with the derates left out of both sessions, the input checks of the models of run ``signoff-7`` matched the block to a fraction of a picosecond, so the comparison adds no error of its own and a larger pessimism is margin that the model takes from the SoC.
A missing input, a session that stops or crashes, and a line of a session's figures that does not read also fail the comparison.
A port without a pin in the model stops the model session with the port names, because OpenSTA would crash on that top later.

The models as ``write_timing_model`` writes them failed the comparison in runs ``signoff-7`` and ``signoff-8`` at both corners (660 faults in ``signoff-8``), for reasons that lie in the writer as far as we measured:

- The setup and hold arcs of the inputs carry no derate, while the flat paths carry the derates of ``constraints/rdch_common.sdc``, so every input was optimistic in both checks. With the derates left out of both sessions the inputs agreed.
- Each output has one clock-to-output arc, which serves both checks, and the model session derated that arc as a cell delay, so setup was pessimistic and hold optimistic.
- ``rst_n`` and ``presetn`` are bounded by ``set_max_delay -ignore_clock_latency``. The writer's setup arcs contain the latency of the capturing clock, which the exception removes in the block only, so the model was optimistic there by about that latency.

Since commit efa5c15 the views hold a max and a min model at each corner with their arcs moved to the block's derated timing (see `Views`_), and the model session keeps the SDC's cell derate off them.
In run ``signoff-9`` the comparison agrees to within 0.01 ps on 324 of the 330 checks of each corner and fails on six: the setup of ``scan_out[13]`` to ``scan_out[15]`` from ``scan_en`` (181.7 ps optimistic at SS, 109.2 ps at FF).
That path crosses from ``clk`` to ``pclk`` under ``set_max_delay -ignore_clock_latency``, so the block drops the clock arrival of the output budget's reference register from it, while the model session can only add the arrival that the flat session recorded to a fixed budget.
The outputs agree by construction, because their arcs are set from the block's arrivals at the SDC's load; the inputs other than the resets agree because the writer's arcs match the block once the derates' share is added.

The check was run once on each of two bad copies of ``rdch_ss.lib``, with the database of run ``signoff-7`` and ``--views`` naming a folder that held the views of that run with the copy in place of the model.
The command was ``scripts/model_compare --views DIR --db FILE --report FILE``.
Because the unmodified views fail as well, the shifted arc shows as an SS fault of ``fmt_read_gate`` that turns from optimistic to pessimistic.

.. list-table::
   :header-rows: 1

   * - copy of ``rdch_ss.lib``
     - verdict line
     - fault that names the change
   * - setup arc of ``fmt_read_gate`` 50 ps later (rise and fall)
     - ``MODEL COMPARE FAIL: 660 faults at SS and FF (optimistic 497, pessimistic 163)``
     - ``SS fmt_read_gate setup: model 215.9 ps, block 240.3 ps, pessimistic by 24.5 ps``
   * - pin ``dec_valid`` removed
     - ``MODEL COMPARE FAIL: the SS model session stopped: Error: model_compare, 440 ports of the block without a pin in the model: dec_valid``
     - the verdict line itself

With the max and min models of commit efa5c15, on views that commit wrote from the tree database of run ``signoff-9`` (``4_1_cts.odb``, parasitics estimated from placement), the good views gave the six ``scan_out`` faults above and a copy with the setup arcs of ``fmt_read_gate`` 50 ps later gave a seventh, ``SS fmt_read_gate setup: model 325.3 ps, block 375.3 ps, pessimistic by 50.0 ps``.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``make synth``
     - synthesis, into ``build/flow/results/1_synth.odb`` and ``1_synth.v``
   * - ``make floorplan``
     - through the power grid
   * - ``make place``
     - through detailed placement
   * - ``make ci-flow``
     - through global placement, then ``make check-floorplan`` on that database
   * - ``make check-floorplan``
     - ``scripts/check_floorplan`` on ``build/flow/results/2_1_floorplan.odb`` and the placed database (``PLACED``, by default the detailed placement)
   * - ``make early``
     - ``signoff run signoff/rdch.toml --early`` on the placed database

``scripts/check_floorplan`` holds the settings and the databases to the floorplan and scan targets. It prints one line for each check and a closing count of passed and failed checks, and it fails if any check fails:

- the settings of ``flow/stages.mk`` (53%, 1.6:1, 2 um halos, 5 um channels, signals up to M7, scan flops free after synthesis)
- utilization of the floorplan database within 53% plus or minus 2, and its aspect ratio
- the count, master, orientation, corner and pin side of every macro, and its legality
- no row within a macro halo, and no standard cell within one once the placement is legalized (on the global placement the cells are reported as skipped, because the placer still spreads them over blocked space)
- every signal pin on its edge, the front-end pins between the sample pairs, and the clocks within 5 um of the north centre
- signal pins on M7 and below, and supply pins on M9
- a blockage on every third M7 track and on no other, and no supply shape on a reserved track
- no flop other than a scan flop, and SE of every scan flop and clock gate driven from ``scan_en`` through buffers only

Not done yet
------------

- The stage-slack report found two stages over 80 ps on the routed design of ``signoff-5``, the error history (236 ps) and the early decision (222 ps), and the path metrics at 78.9 ps. Commit 7d1a56d moved the TED's newest term into the early decision's stage. Two ways of moving the older prediction products into the error history failed timing (runs ``closing-a`` and ``signoff-6``, see ``runs/``), and commit 5a3f79b keeps the bank of bare errors.
- Detailed routing takes about 100 minutes at 12 threads, most of it in the first two passes on M2 end-of-line markers.
- The HB delay cells are still barred by the platform's ``*xp*`` pattern. Hold repair uses ``BUFx2`` cells instead, 3,757 of them after the tree in ``signoff-5``.
- Decap cells are not placed, because the fill stage runs after routing.
- Timing before extraction rests on the flow's parasitic estimates and on the typical-only SRAM views, so its slacks are estimates.
