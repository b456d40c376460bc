rdch integration
================

rdch is delivered as one flat hard block on ASAP7, signed off at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) with hold at SS, TT and FF.
It takes two readers' samples from the analog front end, hands decisions to the LDPC decoder, and is configured over APB on a clock of its own.
Function, ports and registers are defined in the specification and the interface specification, and these notes give what the SoC must provide around the block.

The closing run of release 1.1 is ``signoff-12`` (``make signoff`` at commit c2a7c83 with the RTL of 77d2b33, verdict PASS in its sign-off report, ``runs/signoff_12.rst``), which carries the sector control's mend.
The outline, the pins and the grid are fixed by the flow and do not change between runs. The figures below that a table or sentence gives for run ``signoff-8`` or ``signoff-9`` were measured on the layouts of release 1.0, whose netlist differs from that of ``signoff-12`` only by the gates of the mend and by synthesis's own choices, and they were not measured again; ``signoff-12``'s own figures are in its run record.

Placement
---------

The block is a rectangle with its origin at the lower-left corner of the die.
The abstract states no symmetry, so the block is placed in orientation R0 only, and the pin sides below hold as given.

.. list-table:: Outline (run ``signoff-8``)
   :header-rows: 1

   * - figure
     - value
   * - die (width x height)
     - 179.28 x 112.86 um, 20,233.54 um2
   * - core
     - 177.12 x 110.70 um, 1.08 um inside the die on every side
   * - cells and taps
     - inside the core only
   * - supply metal (M1 to M9)
     - at least 0.78 um inside the die edge
   * - placed cells, utilization as sign-off reports it
     - 63,443, 56.4%

Placing the origin on a multiple of 1.728 um in x and 2.16 um in y, counted from the SoC's own track origin, keeps the block's M4, M5 and M7 tracks and its site grid on the SoC's grids, assuming the SoC takes the kit's track offsets as the block does.
The numbers are the least common multiples of the M4 and M5 pitch (0.048 um), the M7 pitch (0.064 um), the site (0.054 um) and the row (0.27 um).

The block needs no halo for its own rules, because its cells stop at the core and its supply metal 0.78 um from the edge.
We ask for a channel of 2 um on every side that holds no SoC cell, because every signal pin lies on the die edge and is reached only from outside on its own layer.
The 2 um is the halo the block keeps around its own SRAMs. It has not been tried in an SoC floorplan.

Pins
----

Every signal pin is a rectangle at the die edge, on M4 at the west and east edges and on M5 at the north and south edges, on the track grid of its layer.
Pins stand at least 0.4 um apart, except that the clock and reset pins lie among the APB pins, and come as close as 0.024 um to one of them (``rst_n`` and ``apb_pwdata[28]``).

.. list-table:: Signal pins (run ``signoff-8``)
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer, size
     - span along the edge
   * - west
     - ``afe_sample0``, ``afe_sample1``, ``afe_gain0``, ``afe_gain1``, ``afe_offset0``, ``afe_offset1``
     - 38
     - M4, 0.084 x 0.024 um
     - y = 48.24 to 64.25 um
   * - east
     - ``dec_valid``, ``dec_bit``, ``dec_rel``, ``dec_sync_found``, ``dec_sector_start``
     - 10
     - M4, 0.084 x 0.024 um
     - y = 41.76 to 71.16 um
   * - north
     - ``apb_*``, ``fmt_read_gate``, ``fmt_servo_gate``
     - 83
     - M5, 0.024 x 0.084 um
     - x = 55.15 to 90.60 um
   * - north
     - ``presetn``, ``pclk``, ``clk``, ``rst_n``
     - 4
     - M5, 0.024 x 0.2 um
     - x = 88.67, 89.15, 89.63, 90.11 um (pin centres)
   * - south
     - ``scan_in``
     - 16
     - M5, 0.024 x 0.084 um
     - x = 24.91 to 31.42 um
   * - south
     - ``scan_out``, ``scan_en``
     - 17
     - M5, 0.024 x 0.084 um
     - x = 88.42 to 95.35 um

The ``scan_in`` and ``scan_out`` pins were placed before the chains existed, so a chain's port wires can run far inside the block, up to 219 um (x plus y) from the pin to the chain's first or last flop in run ``signoff-8``.
The timing models give every input 0.6 to 1.3 fF of pin capacitance, except ``clk`` (7.8 fF at SS), ``pclk`` (5.6 fF) and ``scan_en`` (2.3 fF).

Routing over the block
----------------------

The block routes its signals on M2 to M7 and uses M1 inside its cells only.
The abstract obstructs M1 to M6 and M8 over the whole die, and the threshold implant layers as well.
M9 carries nothing but the block's supply pins and is not obstructed.

M7 is vertical, with 2,801 tracks at x = 0.016 + 0.064 k um.
Every third track from the first (k = 0, 3, 6 and so on, 934 tracks at x = 0.016 + 0.192 j um) is reserved for the SoC over the whole height of the die.
The block carries a routing blockage on each reserved track and places neither a wire nor a grid strap there, and its own M7 supply straps sit on the free tracks between them.
In the abstract each reserved track is free together with the layer's spacing on both sides, a slot of 0.096 um, and the 934 obstruction strips between the slots cover the two tracks that the block uses.
The SoC can therefore route one minimum-width M7 wire on every reserved track across the block, north to south, and nothing wider.

Power
-----

Supply pins
^^^^^^^^^^^

VDD and VSS are pins on M9 only, written from the block's own grid.

.. list-table:: Supply pins (run ``signoff-8``)
   :header-rows: 1

   * - net
     - pins
     - width
     - x of the first pin
     - pitch
     - y
   * - VSS
     - 16
     - 1.6 um
     - 4.98 to 6.58 um
     - 10.8 um
     - 0.78 to 111.79 um
   * - VDD
     - 16
     - 1.6 um
     - 8.58 to 10.18 um
     - 10.8 um
     - 1.07 to 111.79 um

The pins come in pairs, VSS to the west of VDD, 2.0 um apart.
Below them the block's grid has M8 pairs at 5.4 um, M7 straps of one track at 5.376 um, M6 and M5 straps at 5.4 um (denser over the SRAMs), and rails on M1 and M2.

The SoC grid must land on every one of the 32 pins.
Either the SoC's vertical M9 straps lie exactly on the pins (same x and width) and run across the block, or the SoC extends every pin past the north and south edges of the die to its own M8.
The abstract obstructs M8 over the die, so the SoC's M8 straps stop at the block.
A pin that is left open is fed only through the block's M8, and the drop below was not analysed for that case.

Power and drop
^^^^^^^^^^^^^^

Power is taken at TT on the testbench run ``workload`` (42,600 clk cycles, both clocks at their nominal periods), and drop is static, at the TT supply of 0.70 V, with every M9 pin held at the ideal supply.

.. list-table:: Power and static drop at TT (run ``signoff-8``)
   :header-rows: 1

   * - figure
     - value
   * - total power
     - 66.6 mW, about 95 mA at 0.70 V
   * - SRAMs
     - 44.0 mW
   * - combinational logic, registers, clock tree
     - 13.2, 5.2 and 4.3 mW
   * - leakage (included above)
     - 1.0 mW
   * - static drop on VDD
     - 0.86% (6.0 mV), at ``u_sova.bank2``
   * - static drop on VSS
     - 1.13% (7.9 mV), at ``u_sova.bank1``
   * - budget per rail, block and SoC together
     - 3% (21 mV)
   * - left to the SoC, VDD
     - 2.14% (14.9 mV)
   * - left to the SoC, VSS
     - 1.87% (13.1 mV)

The block's figures count from its M9 pins, so the SoC's own drop up to those pins adds to them.
The SoC must keep its drop at every pin of the block, with the block drawing its 95 mA, within the rows "left to the SoC".
The worst nodes of the block lie on the traceback SRAMs at the east edge (x = 169.8 um).

Clocks
------

``clk`` is the main clock at 1.0 GHz.
The front end's synthesizer must lock it to the data rate with a residual frequency error of at most 20 ppm over a read gate of at most 40,000 cycles, because the timing loops follow only that much drift (specification, clock relation and window depth).
``pclk`` clocks the register file at 250 MHz and is asynchronous to ``clk``.
Every crossing between the two passes through a two-flop synchronizer or a word held by a handshake, bounded to 1,000 ps inside the block, so the SoC needs no timing relation between them.
The testbench runs ``pclk`` at four ``clk`` periods, offset by half a period. Other ratios have not been simulated.
In mode ``shift`` both clocks run at 100 MHz.

Each clock enters at its pin on the north edge and has its own tree, with the port registers held within a few ps of the mean arrival.
Latency is the mean of the early and late arrival at each sink, with the SDC's derates and with the clock's source latency taken as 0.

.. list-table:: Clock latency from the pin (run ``signoff-8``)
   :header-rows: 1

   * - clock
     - corner
     - registers, min / mean / max
     - register skew
     - SRAM clock pins, min / max
     - port registers from the mean, at most
   * - ``clk``
     - SS
     - 289.7 / 317.7 / 338.4 ps
     - 48.7 ps
     - 327.8 / 340.8 ps
     - 8.4 ps
   * - ``clk``
     - FF
     - 169.0 / 186.5 / 198.2 ps
     - 29.2 ps
     - 193.5 / 209.3 ps
     - 5.1 ps
   * - ``pclk``
     - SS
     - 187.0 / 193.8 / 206.1 ps
     - 19.2 ps
     -
     - 8.5 ps
   * - ``pclk``
     - FF
     - 108.2 / 113.2 / 121.3 ps
     - 13.1 ps
     -
     - 8.0 ps

The figures are those of ``build/reports/clock_report.txt`` and of the sign-off's port skew check.
The clock report extracts its own parasitics, so the SS and FF latencies were measured again on the routed database with the view SPEF and the Liberty of each corner, one openroad session per corner. They agree with the table to the 0.1 ps shown.
The clock slew at TT is 21.7 ps at most.
The timing models give the ``clk`` tree as 252.2 ps (min) and 311.7 ps (max) at SS and 152.5 and 197.2 ps at FF, and the ``pclk`` tree as 157.3 and 183.7 ps at SS and 94.7 and 111.4 ps at FF (rising edge).

Every port budget counts from the mean arrival at the registers, so the SoC tree must treat each clock pin of the block as a sink whose registers lie one mean latency behind it, by 317.7 ps at SS and 186.5 ps at FF for ``clk`` and by 193.8 and 113.2 ps for ``pclk``.
The block's tree is 1.70 times slower at SS than at FF. An offset that the SoC builds to match it should be made of the kit's cells as well, so that it tracks across the corners.
Whatever offset is left between the block's mean arrival and the SoC registers that exchange data with it comes out of the SoC's side of the port budgets.

Port budgets
------------

Every input and output has its own register next to its pin.
An input budget is the time from the launching edge, taken at the block's mean register arrival, to the data at the pin, so it is what the SoC may use outside.
An output budget is the time that the SoC may use from the pin to its capturing register, setup included.
Every minimum delay is 0, so inputs must hold past the mean arrival and outputs may change at it.
The budgets assume a ``BUFx2_ASAP7_75t_L`` driving every input and 5 fF on every output.

.. list-table:: Port budgets
   :header-rows: 1

   * - interface
     - ports
     - clock
     - func, in
     - func, out
     - shift
   * - analog front end
     - ``afe_sample0``, ``afe_sample1``
     - ``clk``
     - 400 ps
     -
     - 4,000 ps
   * - analog front end
     - ``afe_gain*``, ``afe_offset*``
     - ``clk``
     -
     - 550 ps
     - 4,000 ps
   * - formatter
     - ``fmt_read_gate``, ``fmt_servo_gate``
     - ``clk``
     - 450 ps
     -
     - 4,000 ps
   * - LDPC decoder
     - ``dec_*``
     - ``clk``
     -
     - 500 ps
     - 4,000 ps
   * - APB
     - ``apb_*``
     - ``pclk``
     - 1,800 ps
     - 1,800 ps
     - 4,000 ps
   * - scan chains 0 to 12
     - ``scan_in[0:12]``, ``scan_out[0:12]``
     - ``clk``
     - 400 ps
     - 500 ps
     - 4,000 ps
   * - scan chains 13 to 15
     - ``scan_in[13:15]``, ``scan_out[13:15]``
     - ``pclk``
     - 400 ps
     - 500 ps
     - 4,000 ps
   * - scan enable
     - ``scan_en``
     - ``clk``
     - held at 0
     -
     - 4,000 ps
   * - resets
     - ``rst_n``, ``presetn``
     - asynchronous
     - see `Resets`_
     -
     -

Clock uncertainty is 30 ps for setup on ``clk`` and 120 ps on ``pclk`` in func, 30 ps on both in shift, and 8 ps for hold.
Cells and wires carry 5% derates, and the SRAMs' cell delays 10%.
In shift the clocks run at 10 ns, so 4,000 ps is 40% of the period.
``scan_en`` has its budget against ``clk`` only, and its paths into the ``pclk`` domain are bounded by one shift period instead (see `Scan`_).

The timing models turn these budgets into arcs at the clock pins.
Each corner has a max model (``rdch_ss.lib``, ``rdch_ff.lib``) and a min model (``rdch_ss_min.lib``, ``rdch_ff_min.lib``), which the SoC reads with ``read_liberty -max`` and ``-min``.
Their arcs carry the block's own OCV derates already, so the SoC keeps the derate of ``rdch`` at 1.0 when it derates its own cells.
The input arcs are the same in both models; the clock-to-output arcs of the max model give the block's latest derated arrival, and those of the min model its earliest.
The table gives their worst values as read from the views of run ``signoff-9``, for a 5 fF load plus the pin's own capacitance where the arc depends on the load.
``make model-compare`` compared the models with the block's own port timing in that run (see `Views`_).

.. list-table:: Port arcs of the timing models (run ``signoff-9``)
   :header-rows: 1

   * - ports
     - SS, setup / hold
     - SS, clock to output, latest / earliest
     - FF, setup / hold
     - FF, clock to output, latest / earliest
   * - ``afe_sample*``
     - -13.8 / 145.8 ps
     -
     - -46.6 / 107.0 ps
     -
   * - ``fmt_*``
     - -50.9 / 147.1 ps
     -
     - -56.5 / 107.8 ps
     -
   * - ``afe_gain*``, ``afe_offset*``
     -
     - 595.5 / 423.2 ps
     -
     - 324.1 / 241.7 ps
   * - ``dec_*``
     -
     - 566.2 / 367.9 ps
     -
     - 308.5 / 211.7 ps
   * - ``apb_*`` inputs
     - 71.7 / 32.0 ps
     -
     - 13.2 / 43.3 ps
     -
   * - ``apb_*`` outputs
     -
     - 365.7 / 288.4 ps
     -
     - 197.5 / 159.8 ps
   * - ``scan_en``
     - 1,510.4 / 217.4 ps
     -
     - 880.5 / 137.4 ps
     -
   * - ``rst_n``, ``presetn``
     - 57.3 ps / none
     -
     - 28.8 ps / none
     -

The reset arcs hold the delay inside the block to the first synchronizer stage and that stage's setup time, without the tree's latency, because the block bounds both inputs by ``set_max_delay -ignore_clock_latency`` (see `Resets`_); the SoC bounds them the same way.
The setup arc of ``scan_en`` against ``clk`` (1,510.4 ps at SS) is longer than the functional period, so the SoC's functional mode must hold ``scan_en`` at 0, as the block's does.

Resets and configuration
------------------------

Resets
^^^^^^

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Each is asynchronous at its pin, active low, and passes a three-flop reset synchronizer in its own domain, so its clock must run for the reset to take effect.
The reset acts at the fourth edge of its own clock that samples the pin low, and the domain runs again from the fourth edge that samples it high.
Each pin must stay low for at least two cycles of its own clock. The synchronizer's first flop has no asynchronous clear, so a pulse of one period has a single edge inside it, and the reset can be lost when that edge falls in the setup or hold window of either transition.
Both must be asserted at power-up.

.. list-table::
   :header-rows: 1

   * - event
     - ``clk`` domain
     - ``pclk`` domain and firmware
   * - ``rst_n`` alone
     - Every register takes its reset value at the fourth ``clk`` edge that samples ``rst_n`` low. The codes return to 32, a sector or replay stops and ``dec_valid`` falls. The configuration is lost and "configuration needed" rises.
     - The APB registers keep their values, and the block sends them again by itself. Accesses to the ``clk``-side registers (0x200 and above) end with PSLVERR until they have landed.
   * - ``presetn`` alone
     - The block keeps working on its configuration until the defaults land, which happens only when the gate is low, no replay runs and the last sector has drained.
     - The APB registers return to their defaults, and ``apb_pready`` stays low during the reset. Firmware must write the whole configuration again.

Configuration sequence
^^^^^^^^^^^^^^^^^^^^^^

1. Assert ``rst_n`` and ``presetn`` with both clocks running, and release them.
2. Write CTRL, SECTOR, LOOPS_AGC, LOOPS_TIMING, LMS, TARGET, PRED1_LO to PRED2_HI, SYNC_TEMPLATE_LO and SYNC_TEMPLATE_HI, SYNC_THRESHOLD, REL_SCALE, and COEF for both readers and every tap.
3. Read XFER_STATUS until it is 0. The configuration has then landed in ``clk``, and STATUS shows ``configured``.
4. Raise the read gate. A gate that was high through the clk reset, or already high when the configuration landed, is ignored until it falls and rises again.

A write made during a sector lands only after the gate has fallen, no replay runs or waits, and the last bit has left the block.
Firmware that needs a new setting in the next sector reads XFER_STATUS until it is 0 before that sector's gate rises.

Rules for firmware
^^^^^^^^^^^^^^^^^^

- ``acq_len + search_len`` must be at most 2,000. A SECTOR write above it ends with PSLVERR and changes nothing.
- The sync search window should close soon after the expected position of the mark. At the bench's threshold, random data reaches it about once in 1,000 searched positions (twice at 2.5 LSB of noise), and the generator's check of the testbench run ``sync`` found one false mark in 4,800 positions of plain data. Every position searched after a missed mark is a chance of a false one.
- The first data bits of sector k and sector k + 2 must be at least 389 cycles apart, or the flags that travel with the bits can be wrong. Back-to-back sectors shorter than about 190 cycles, or chained aborts of replays, can break this.
- The ``clk``-side registers (STATUS, CODES, PHASE, COUNTS, COMMAND, COEF_NOW) answer with PSLVERR while XFER_STATUS bit 1 (configuration needed) is set.
- The sticky bits of STATUS (``lock_lost``, ``sync_missed``) stay set until COMMAND bit 1 clears them.
- The two readers must reach the block aligned to the same bit within 0.3 sample. Only reader 1 lagging by 0.3 T has been tested.

Scan
----

Every flop is a scan flop, and the flops form sixteen chains, none of which crosses a clock domain.
Each chain runs from ``scan_in[i]`` through SI and QN of its flops to ``scan_out[i]``.
The scan flops have only QN, so every chain inverts at each flop, and a chain of odd length returns its data inverted.

.. list-table:: Scan chains (run ``signoff-8``)
   :header-rows: 1

   * - chains
     - clock
     - flops
     - lengths
   * - 0, 4, 8
     - ``clk``
     - 1,251
     - 417
   * - 1, 2, 3, 5, 6, 7, 9, 10, 11, 12
     - ``clk``
     - 4,180
     - 418
   * - 13
     - ``pclk``
     - 314
     - 314
   * - 14, 15
     - ``pclk``
     - 630
     - 315

Shift runs at 100 MHz on both clocks with ``scan_en`` high. A full load takes 418 shifts (4.18 us).
The tester drives and samples every port 4 ns after the mean clock arrival of the port's clock.
``make scan-shift`` shifted a pattern through all sixteen chains of the final netlist of run ``signoff-8``, and each ``scan_out`` returned it after the chain's length.

``scan_en`` drives SE of every scan flop and the test enable of all 172 clock gates through buffers only, so when it is high every flop takes SI and every gated clock runs.
At the end of each chain, ``scan_out[i]`` is driven through an AND2 of the last flop's QN and ``scan_en``. In functional mode the port therefore stays low.
In mode ``func`` ``scan_en`` is held at 0 by case analysis.
In mode ``shift`` it is free and referred to ``clk`` alone, with the tester's budget of 4,000 ps (minimum 0) from the mean arrival of ``clk``.
Its paths to the SE pins and test enables of the ``clk`` domain and through the chain-end gates to ``scan_out[0:12]`` are therefore timed for setup and hold at 100 MHz.
Its paths into the ``pclk`` flops, clock gates and chain ends cross between the clocks, where the 1,000 ps crossing bound would hold a tester input to 1 ns.
They are bounded by one shift period instead, ``set_max_delay -ignore_clock_latency 10000`` from ``scan_en`` to ``pclk``, and their hold falls under the crossing's hold exception, so it is not timed.
The SoC must let ``scan_en`` settle at the ``pclk`` flops within one shift period.

Run ``signoff-8`` signs off mode ``shift`` with the committed shift SDC. Its worst setup slack in that mode is 17.8 ps at SS, 1,299.0 ps to an output, and its worst hold slack 8.5 ps at FF, over every path of the mode.
The paths from ``scan_en`` were timed on the database of run ``signoff-8`` with the committed shift SDC, one openroad session per corner with that corner's Liberty and the view SPEF.
The setup slack of the ``pclk`` rows is taken against the 10,000 ps bound, less the tester's 4,000 ps at ``scan_out[13:15]``.

.. list-table:: scan_en in shift (database of run ``signoff-8``)
   :header-rows: 1

   * - endpoints
     - setup, SS / FF
     - hold, SS / FF
   * - SE of the ``clk`` scan flops (5,431)
     - 4,177.0 / 4,914.2 ps
     - 43.8 / 18.6 ps
   * - test enable of the ``clk`` clock gates (169)
     - 4,136.0 / 4,896.4 ps
     - 522.5 / 319.0 ps
   * - ``scan_out[0:12]``, through the chain-end gates
     - 1,614.6 / 1,762.4 ps
     - 117.3 / 59.6 ps
   * - SE of the ``pclk`` scan flops (944)
     - 4,367.0 / 5,028.8 ps
     - not timed
   * - test enable of the ``pclk`` clock gates (3)
     - 4,648.8 / 5,186.5 ps
     - not timed
   * - ``scan_out[13:15]``, through the chain-end gates
     - 1,299.0 / 1,589.2 ps
     - not timed

The worst setup path from ``scan_en`` ends at ``scan_out[13]`` and the worst hold path at ``u_npbm.bm[34]/SE``.

SRAM views
----------

The kit gives the two SRAMs (``fakeram7_256x32``, ``fakeram7_128x64``) a typical view only, and it stands in at SS and FF.
The figures that rest on it are estimates:

- the timing of every path into or out of an SRAM at every corner, which carries a 10% derate on the SRAMs' cell delays against 5% elsewhere
- the SRAMs' 44.0 mW in the power table, of which 20.0 mW comes from their Liberty at the workload's activity and 24.0 mW from the figures per macro in ``signoff/rdch.limits.toml`` (3 mW for each 256x32, 4 mW for each 128x64)
- the static drop, whose worst nodes lie on the SRAMs
- the latency at the SRAM clock pins

Every port arc of the timing models starts or ends at a port register and passes through no SRAM.
The kit ships no layout for either SRAM, so both are empty cells in the GDS. The SoC's GDS must take their layouts from elsewhere, and sign-off took them as black boxes drawn as their LEF pins.

Views
-----

``make views`` and ``make gds`` build the views from the final database, ``build/flow/results/6_final.odb``, which is the database that sign-off reads.
Each target runs ``make final`` first and skips a session whose inputs have not changed.
Each session checks what it wrote, renames a faulty view to ``*.bad`` (a faulty GDS is not written), and stops the target.

.. list-table:: Views
   :header-rows: 1

   * - view
     - target
     - file
     - corner or mode
     - compared in the run
   * - GDS
     - ``make gds``
     - ``build/flow/results/6_final.gds``
     - none, the SRAMs as empty cells
     - a layout for every cell but the two SRAMs, as many cell instances as the DEF has components, and every via as often as the DEF names it. Sign-off's DRC and LVS read it.
   * - LEF abstract
     - ``make views``
     - ``build/views/rdch.lef``
     - none
     - Every port is a pin with its direction, and VDD and VSS equal the grid's M9 pins. M1 to M6 and M8 are obstructed over the die, M7 is free at the 934 reserved slots and nowhere else, and M9 is not obstructed. The block has no M7 metal in a slot and no M9 metal outside the supply pins (grid, routed wires, vias and pins were read, the router's patches were not). OpenROAD reads the file back as a macro with as many pins and M7 strips.
   * - netlist
     - ``make views``
     - ``build/views/rdch.v``
     - none
     - the block's ports, as many cells as the database without taps and fill, as many scan flops, and a load on every ``scan_in``. It has no supply ports.
   * - Liberty, slow, max and min
     - ``make views``
     - ``build/views/rdch_ss.lib`` (max), ``build/views/rdch_ss_min.lib`` (min)
     - SS, 0.63 V, 100 C, mode ``func`` with ``scan_en`` free, the block's OCV derates included
     - every port as a pin with its direction, a setup arc on every input but the clocks, a clock-to-output arc on every output, tree latency on both clocks, VDD and VSS as pg_pins, arcs moved to the block's derated timing in both models, and a clean read of both by OpenSTA. ``make model-compare`` compared every port's slack with the block's own (see the notes below).
   * - Liberty, fast, max and min
     - ``make views``
     - ``build/views/rdch_ff.lib`` (max), ``build/views/rdch_ff_min.lib`` (min)
     - FF, 0.77 V, 0 C, mode ``func`` with ``scan_en`` free, the block's OCV derates included
     - as for the slow models, and the first rise delay of every output of the max model shorter than in the slow max model. ``make model-compare`` compared them with the block as for the slow models.
   * - SPEF
     - ``make views``
     - ``build/views/rdch_slow.spef``, ``build/views/rdch_fast.spef``
     - the kit's one RC corner in both files
     - one net for every routed signal net (63,230), none without capacitance
   * - SDC, functional
     - ``make views``
     - ``build/views/rdch_func.sdc``
     - mode ``func``
     - periods of 1,000 and 4,000 ps, ``scan_en`` held at 0, a minimum and a maximum delay on every port but the clocks, and every kind of constraint that the committed files set
   * - SDC, shift
     - ``make views``
     - ``build/views/rdch_shift.sdc``
     - mode ``shift``
     - periods of 10,000 ps, the same port and constraint checks, and ``scan_en`` free, with a minimum and a maximum delay against ``clk`` and the 10,000 ps bound into ``pclk``.

Notes on the views:

- The timing models are written with ideal drive and a clock source latency of 0, so the SoC's own drivers and tree are timed by its tools against the pin capacitances and the tree latencies of the models.
- The mode SDC files name a reference register for each clock in place of the mean arrival, so they need neither the sign-off installation nor ``constraints/rdch_common.sdc``.
- The two SPEF files carry the same parasitics, because the kit's extraction rules hold one corner. The corners differ only in their Liberty.
- No view was read into an SoC design.
- ``write_timing_model`` applies no OCV derate and writes one clock-to-output arc per output, from the latest path, so ``flow/timing_model.tcl`` moves its arcs to the block's own derated timing. An input's setup and hold arcs grow by the margin that the derates take from its worst path inside the block. The clock-to-output and combinational arcs keep the writer's slope over the load and are set, at a 5 fF load plus the pin's own capacitance, to the block's latest derated arrival in the max model and its earliest in the min model. ``rst_n`` and ``presetn`` get the delay to their first synchronizer stage and its setup time, without the tree, as their bound has it.
- ``make model-compare`` times every data port of the routed block and of the models (max model for setup, min model for hold, derate 1.0 on the models) under the same constraints: mode ``func`` with ``scan_en`` free, ideal drive, clock source latency 0. In run ``signoff-9`` (``runs/reports/model_compare_signoff9.txt``) every port check agrees with the block to within 0.01 ps at both corners but six (330 checks a corner), and the comparison fails on those six: the setup of ``scan_out[13]`` to ``scan_out[15]`` from ``scan_en``, optimistic by 181.7 ps at SS and 109.2 ps at FF. That path crosses from ``clk`` to ``pclk`` under ``set_max_delay -ignore_clock_latency``, so the block drops the clock arrival of the output budget's reference register from it, which a fixed budget on the model's top cannot do. It exists only with ``scan_en`` free in mode ``func``.
- The agreement of the outputs is by construction, since their arcs are set from the block's arrivals at the same load; it shows that the arcs were moved as intended, and at another load the arcs follow the writer's slope. The input arcs other than the resets are moved only by the derates' share of each margin, so their agreement also shows that the writer's own input arcs match the block.
- In run ``signoff-8`` the models as ``write_timing_model`` writes them failed the same comparison with 660 faults, up to 53 ps optimistic at SS (output hold of ``afe_``, ``runs/reports/model_compare_signoff8.txt``).

The SoC can time the block's ports with the models, read as max and min, outside the ``scan_en`` to ``pclk`` chain-end paths of the test mode, or flat from the netlist ``rdch.v`` and the SPEF as sign-off does.

Open items and known limits
---------------------------

- ``scan_en`` is timed in mode ``shift`` from run ``signoff-8`` on, except its hold at the ``pclk`` flops, which falls under the crossing's hold exception. The flow does not repair that hold either, because the flow SDC times ``scan_en`` against ``clk`` only.
- DRC as sign-off runs it covers 44 of the die's 216 windows a draw. Three draws on the layout of run ``signoff-9`` passed (its sign-off and ``signoff run --only drc`` with ``--seed 2`` and ``--seed 3``), as three did on that of ``signoff-8``. The draws may overlap, so at least 84 windows were not checked.
- Hold at FF has 8.5 ps of slack, at the SI pin of ``u_npbm.second[15][1]``, against the 10 ps margin that the flow keeps for flat SoC timing.
- The SRAM figures are estimates (see `SRAM views`_), and the GDS holds no SRAM layout.
- Both SPEF files carry one RC corner.
- The keep-out channel, the landing of the SoC grid on the M9 pins, the alignment rule and the SoC's use of the reserved M7 tracks have not been tried in an SoC design.
- Decap cells are not placed in the block.
- Only a ``pclk`` of four ``clk`` periods has been simulated, and reader 1 at 0.3 T ahead of and behind reader 0 (run ``align``).
- A phase step of 0.4 sample in the weak direction slips one bit, and acquisition can settle 0.65 sample off the window centre, which is why the residual frequency error is held to 20 ppm.
- The sync mark's false-mark rate is as given in the firmware rules, because a 32-position correlator sits only about three standard deviations above random data.
