Verification
============

The block is checked at its ports by one self-checking testbench, ``rdch_tb`` in ``tb/rdch_tb.sv``.
It replays vectors that a co-simulation of our own channel, the block model (``model/rdch.py``) and a reactive APB master has written, and compares every output of both clock domains at every edge, bit-exactly.
The generator (``model/generate.py``) also checks what each scenario is meant to show in the model, so a run that passes in the testbench shows the RTL doing what the scenario shows the model doing.

Unit tests under ``tests/unit/`` check each unit against its model and are not described here.

Testbench
---------

A run is selected by ``+test=NAME`` and reads ``tests/cases/NAME/``.
The clock period comes from ``+period_ns`` (1.0 when absent) and the bench runs both clocks from it:

* ``clk`` rises at k x period for k = 1, 2, ...
* ``pclk`` rises at (4j + 0.5) x period, so the edges of the two clocks never coincide and the crossing is deterministic.
* clk-domain inputs change at the clk falling edge before the edge that samples them, APB inputs at the pclk falling edge.
* Outputs are compared at the falling edge after the edge that produced them.

Comparison starts at clk edge 12 and at the first pclk edge after the initial ``presetn`` pulse.
Before that the outputs depend on the power-up state, which the model does not know.
The first twelve differences are printed with the domain, the edge, the time, the port and both values, and the run then ends with ``BENCH FAIL``.

The testbench also checks these rules without the model, from the same edges on:

.. list-table::
   :header-rows: 1

   * - rule
     - checked at
   * - ``dec_rel[5]`` equals ``dec_bit``
     - every clk edge
   * - ``dec_bit`` and ``dec_rel`` are 0 while ``dec_valid`` is 0
     - every clk edge
   * - ``scan_out`` is 0 (chains are stitched after synthesis)
     - every clk edge
   * - ``apb_pslverr`` is high only with ``apb_pready``, ``apb_psel`` and ``apb_penable``
     - every pclk edge
   * - ``apb_pready`` and ``apb_pslverr`` stay low from the third pclk edge of a ``presetn`` pulse on
     - every pclk edge
   * - no access waits more than 400 pclk cycles for ``apb_pready``
     - every pclk edge

Each run folder holds ``run.hex`` (a marker word, the edge counts, the first compared edges and the throughput window), ``clk.hex`` (per clk edge the 17 input bits, then the 34 output bits) and ``pclk.hex`` (per pclk edge the 48 input bits, then the 34 output bits).
The last entry of each data file is all ones.
A missing or unreadable ``run.hex``, counts that do not fit, or a data file that ends early make the run fail.
A watchdog ends the run with ``BENCH FAIL`` 200 clk periods after the last vector.

The workload run prints ``FIGURE bits_per_kcycle``, the number of cycles with ``dec_valid`` high per 1,000 cycles between the first and the last valid bit of its long sector, counted on the block's own outputs.
The specification's limit is at least 1000.

Co-simulation
-------------

The generator steps the model in time order, clk edges at whole nanoseconds and pclk edges at 4j + 0.5 ns.
Before each clk edge it converts the channel's analog values into port samples with the codes that the model drove at the ports four cycles earlier, as the front-end specification gives in its section on the analog front end.
The APB master runs one transfer at a time: a setup phase, then the access phase until it samples ``apb_pready`` high.
It can wait for a clk edge, poll a register until a condition holds and start a sector from a callback, so scenarios follow the handshake latencies of the model instead of fixed delays.
A read drives random PWDATA, which the block must ignore.
A clk-side read takes ``pwdata[1:0]`` into the crossing with its address, so a read that acted on these bits would give a COMMAND pulse.
When ``presetn`` falls, the transfer in flight is dropped, as a bus that is reset with the block would drop it.

A sector on the main track is a 2T preamble (1100 repeated), a 32-bit sync mark and random data.
The preamble starts 24 bits before the read gate rises and ends 48 bits after acquisition.
For each sector the sample times are set so that the design's sampling instant falls at the window centre (offset 1, phase 16), plus a chosen offset, and the residual frequency error of the sector then moves it.
Every valid bit is compared with the written data: the bits of a sector run from its own ``dec_sector_start`` pulse to the next one.

Channel
-------

``model/channel.py`` models a perpendicular medium and two readers.
A bit centred at time m contributes ``a_m h(t - m)``, where ``h`` is the difference of two arctangent steps one bit apart, so that the slope of a transition is a Lorentzian pulse.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - PW50 of the transition
     - 1.6 bits
   * - settled level of a long run
     - 40 LSB
   * - weight of the main track, reader 0 and 1
     - 1.0, 0.8
   * - weight of the adjacent track, reader 0 and 1
     - 0.1, 0.2
   * - bit phase of the adjacent track
     - 0.37 T
   * - reader 1 behind reader 0
     - 0.3 T (0.3 T ahead in the first sector of ``align``)
   * - additive noise, each reader
     - 2.0 LSB rms (2.5 in ``sync``)
   * - residual frequency error
     - 0 to 30 ppm, 200 and 1,500 ppm in ``window``
   * - gain and offset errors
     - per run, up to 10% and 3 LSB
   * - analog values
     - integers in 1/16 LSB

The adjacent track carries its own random data over the whole run.

Configuration
-------------

The generator derives the settings from the channel.

* Target and sampling phase: g0 = g1 = 32 at -0.3 T, the one with the least equalizer fit error among four targets (g1/g0 from 0.6 to 1.3) and phases from -0.7 to -0.3 T.
* ``gain_ref``: the median of the larger ``|z|`` of two cycles over the preamble of reader 0 at the nominal code, 27.
  Reader 1 is scaled by the same rule, which puts it 1.24 times above its analog level.
* Equalizer: least squares of each reader's ``p`` against ``t / 2`` at the sampling phase, then scaled so that the median of ``p`` on the outer target levels is ``t / 2``.
  The decision-directed gain loop settles there, while plain least squares sits about 10% low under this noise.
* Predictors: least squares of the equalized error on its two previous values, separately for each of the eight states.
* Sync mark: among 300 random marks, the one whose threshold stands highest over random data, after the risk of a miss or of a detection in the preamble is below 1e-6 per sector.
  The template is ternary from the mean expected levels of both readers, with a cut at 20%, 30% or 45% of the largest level.
  The threshold balances the two risks, with the adjacent track, the channel noise and a sampling-phase spread of 0.07 T included.
* Two sectors of ``config`` change the detector settings: one sets every ``pred1`` to -16 (-0.5), and one uses a target of g0 = g1 = 2 with the equalizer and predictors derived for it by the rules above.

.. list-table::
   :header-rows: 1

   * - field
     - value
     - note
   * - ``acq_len``, ``search_len``
     - 400, 400
     - ``search_len`` 1,600 in ``sync``, both 64 and 96 in the short sectors of ``config``
   * - ``gain_shift``, ``offset_shift``
     - 11, 11
     - codes settle within the acquisition; ``gain_shift`` 14 in the floor and ceiling sectors of ``window``
   * - ``kp_acq``, ``ki_acq``, ``kp_trk``, ``ki_trk``
     - 8, 12, 10, 14
     - ``kp_acq`` 7 and ``ki_acq`` 11 in the short sectors of ``config``, ``ki_acq`` 6 and ``ki_trk`` 8 in the 1,500 ppm sector of ``window``
   * - ``lms_shift``, ``adapt_en``
     - 3, 1
     - ``lms_shift`` 15 in the last sector of ``drift``
   * - ``rel_scale``
     - 48
     - 16 in ``workload``, 64, 128 and 64 again in ``config``
   * - sync mark
     - 01100010110000110011010110011100
     - first bit written first
   * - ``sync_threshold``
     - 971
     - peak 1246, preamble at most 642, random data 327 rms

Runs
----

Every run starts with both resets, writes the configuration and waits until XFER_STATUS reads zero, except ``reset_clk``, which starts with the read gate high.
The durations are run times of the bench as the sign-off bench check builds it with Verilator (``--timing``, one thread), one run at a time. Before ``align`` was added, the eleven runs took 4.0 s together.
In the sign-off bench check (``--only lock,design,bench``) on a loaded machine those eleven runs took 5.3 s of simulation, and the check reported 48 s, which also counts the Verilator build.
The design check before it took 31 s.
With ``align`` added, the bench check (``--only bench``) on a loaded machine gave 5.5 s of simulation for the twelve runs, against 4.6 s for the eleven runs just before, and ``align`` took 0.6 s.

.. list-table::
   :header-rows: 1
   :widths: 12 8 6 44 30

   * - plusargs
     - clk cycles
     - time
     - what the generator checks in the model
     - review case
   * - ``+test=workload``
     - 42,600
     - 0.6 s
     - A 40,000-cycle sector at +30 ppm with gain and offset errors and the LMS on. The mark is found, 39,522 valid bits flow without a gap, the bit error rate is 1.4e-3, neither reader loses lock, and reader 1 settles 8 to 13 phase steps behind reader 0. Every valid bit follows the max-log rule recomputed from the ACS words, and the run holds a bit where Hagenauer's rule gives another reliability.
     - 3, 4, 5, R4; loss of lock not set at the bound (1)
   * - ``+test=drift``
     - 30,600
     - 0.6 s
     - 24,000 cycles of tracking at 0 ppm with the LMS on. After 8,000 cycles of settling, the reader phase difference stays within 3 phase steps and each gain code within 3 codes. COEF then reads back the written coefficients, and COEF_NOW reads the main taps as written and the adapted taps within 64 of them, at least one of them moved. A 2,000-cycle sector with the largest LMS step (``lms_shift`` 15) drives the coefficient stores to both limits of their 16 bits and the partial sums to both limits of their 9 bits, and the main taps stay as written.
     - R5
   * - ``+test=window``
     - 34,000
     - 0.6 s
     - Sectors at +200 and -200 ppm. No loss of lock after 2,000 cycles; by the end the leading reader is saturated at the window end (offset 2 phase 31, then offset 0 phase 0) with its sticky bit set, the bit stays through the gate's fall, and COMMAND clears it. A sector at +1,500 ppm, beyond the 977 ppm that the integrator holds, with ``ki_acq`` 6 and ``ki_trk`` 8: both integrators reach their limit and both readers lose lock, and COMMAND clears the bits. Two sectors with ``gain_ref`` 0 and 255: each gain code reaches 0 or 63 within the acquisition and stays there to its end.
     - 1
   * - ``+test=sync``
     - 18,000
     - 0.3 s
     - At g0 = g1 and 2.5 LSB of noise, four sectors with starts 0.15 T either side find the mark at the right bit. Three gates over plain data (4,800 searched positions) must not report a mark.
     - 6
   * - ``+test=servo``
     - 14,000
     - 0.2 s
     - Servo bursts with the read gate low leave the codes and outputs unchanged. A read gate raised under the servo gate starts the sector when the servo gate falls. The burst before that sector swings to 70 LSB, so the converter clips and the interpolator output saturates while the codes hold. A servo gate raised inside a sector ends its data at the bit sampled then.
     - R6
   * - ``+test=replay``
     - 15,500
     - 0.1 s
     - A sector read 10% low with offsets, then a commanded replay: the codes hold and the replay finds the mark and the same data. A second replay is aborted by a read gate 300 cycles in, before its mark: no mark or data from it, the codes hold, and the new sector runs normally. Then four short sectors on random data (``acq_len`` 30, ``search_len`` 100), each replayed with a 20-cycle gate whose rise falls in the replay's last run cycle ``p + L + 4`` or in the cycle before. With SYNC_THRESHOLD at 0x7FFF (``L`` = 60), the rise in the last run cycle leaves the replay's miss counted and the rise before it aborts the replay with nothing counted. With 0x8000, where every window cycle hits (``L`` = 40), the replay's detection in its last run cycle counts and its nine bits leave with ``dec_sector_start``, 401 cycles after their samples as for the live sector, while the rise before it aborts the replay. The generator checks that each rise fell in the intended run cycle.
     - 9
   * - ``+test=miss``
     - 24,000
     - 0.4 s
     - A damaged mark with replay on miss: two misses counted and no data. A 5,000-cycle sector searched with an unreachable threshold, then replayed after the threshold is corrected: the replay finds the mark in the kept preamble. Back-to-back sectors, then a replay that plays the second one. Then the complement of the mark as a second mark, with its own template (cut at 5%, zero positions coded 10): a sector searched with the threshold one above the peak of its window misses, and the next one, with the threshold equal to its peak, finds the mark one edge after the total reaches the threshold and gives its data.
     - 10
   * - ``+test=wrap``
     - 9,500
     - 0.2 s
     - A 3,600-cycle sector sets ``capture_wrapped``. Its commanded replay gives 2,048 valid bits, all data, equal to the last bits of the sector in time order, with one ``dec_sector_start`` on the first, and the codes hold.
     - R1
   * - ``+test=config``
     - 29,000
     - 0.4 s
     - A REL_SCALE write during a sector stays pending until after its last valid bit. That sector uses scale 1.0 (odd reliabilities appear) and the next one 2.0 (none appear). A two-cycle clk reset 6 cycles before a gate rise: that gate gives no mark and no data, configuration needed is seen, and a fresh gate runs normally. Ten refused accesses end with PSLVERR and zero read data, and SECTOR and XFER_STATUS read as before. Ten sectors of 179 cycles with one-cycle gaps find their marks and give their data, and the flag queue holds eight changes in eight of them without dropping one. A sector with every ``pred1`` at -16: backward-pass costs pass 255 after the first and after the second step of a cycle, and every valid bit follows the max-log rule with saturated costs. A 10,000-cycle sector at g0 = g1 = 2 runs at about 10% bit errors (the bound here is 15%) on metric differences of a few units, and every valid bit follows the max-log rule.
     - R2, R3
   * - ``+test=reset_clk``
     - 19,500
     - 0.2 s
     - Power-up with the read gate high for 600 cycles and ``presetn`` released four pclk cycles ahead of ``rst_n``: the defaults wait (XFER_STATUS reads 3, STATUS ends with PSLVERR), the codes hold, no data leaves, and COUNTS reads 0 once the gate has fallen and the defaults have landed. Then a 6-cycle and a 1-cycle ``rst_n`` pulse, each in a sector with status reads in flight. The 1-cycle pulse lies below the interface's minimum of two cycles, and runs here because simulation samples it without metastability. No data leaves after the reset. A clk-side read set up at the first pclk edge after ``rst_n`` rises ends with PSLVERR (6 cycles) or returns STATUS with ``configured`` low (1 cycle), configuration needed is raised, the configuration lands again and the next sector runs normally. Last, a 2-cycle and an 8-cycle ``rst_n`` pulse in a sector with a REL_SCALE write waiting, with the read gate held high through each reset and for 1,300 cycles after it, over a preamble and mark placed where a sector started by the reset would find them: the transfer still waits, the codes hold, no mark, bit, start pulse or count results, and after the gate falls the configuration lands and a fresh sector runs normally.
     - 7, 8
   * - ``+test=reset_pclk``
     - 17,000
     - 0.2 s
     - A 3-edge ``presetn`` pulse during a clk-side read, once after an even and once after an odd number of configuration transfers. The read in flight is dropped, the access set up at the first pclk edge after the pulse reads ID and the SECTOR default, the running sector finishes on its own configuration, and the sector after the rewrite runs normally.
     - 8
   * - ``+test=align``
     - 25,000
     - 0.6 s
     - Two 10,000-cycle sectors at 0 ppm, the first with reader 1 0.3 T ahead of reader 0 and the second with it 0.3 T behind, at the ends of the alignment that the interface allows. The configuration is written again between them. In each the mark is found, the bits are within the workload's bound (6.3e-3 with the lead, none wrong with the lag), neither reader loses lock, both stay inside the window, and the phase difference read at 2,000, 4,000 and 9,800 cycles is within 5 phase steps of the offset (-9 to -10 and 8 to 10).
     - 5, R4

The bit error bound is 1% plus 10 bits per sector (2% in ``sync``, 15% in the weak-target sector of ``config``), since the detector's errors come in short bursts.
A bit slip or a misplaced mark gives about 50%.

Soft-output rules
~~~~~~~~~~~~~~~~~

The generator records the ACS word and ``rel_metric`` of every cycle of ``workload`` and ``config``.
From them it runs the backward pass as the soft-output section of the specification defines it: the add-min recursion over all eight states from ``rel_metric`` at the newest step, 128 steps of warm-up and 128 decided steps, scaled by ``rel_scale``.
The pass start is found by search, because most bits do not depend on it, and every one of the 39,522 valid bits then equals the block's ``dec_bit`` and ``dec_rel``.
Hagenauer's rule is computed on the same pass: the best path traced by its survivors, and for each bit the least metric difference of a path that leaves the best path once and then follows survivors (paths that end in another state at the newest step count with their ``rel_metric``).
The first valid bit where the two rules give different scaled reliabilities is valid bit 9, output at clk edge 1397 (24 by the max-log rule, 25 by Hagenauer's).
In ``config`` the same replay covers the last two sectors: the 2,022 valid bits with steep predictors, whose costs saturate at 255, and the 9,522 valid bits of the weak target, where ties and one-unit margins are common.

Results
-------

With the RTL of this tree, all twelve runs pass in Verilator with ``+period_ns=1.0``, and ``workload`` prints ``FIGURE bits_per_kcycle 1000``.
The eleven runs before ``align`` were also run from random power-up states (``--x-initial unique`` with three seeds) and from all ones, and passed.
``align`` passed sign-off's gate-level runs on the synthesized and the final netlist of run ``signoff-7``, and its bench of twelve runs was the one that measured coverage and ran the mutants there.
It has not been run from random power-up states.

The generator's own checks pass in eleven runs and fail in one:

* ``sync``: one of the three gates over plain data reports a false mark.
  The mark's threshold lies 3.0 rms above the correlation of random data, so random data reaches it one to two times in 1,000 positions (Gaussian estimate).
  Both readers see the same main track, so adding their correlations does not lower this figure, and a 32-bit mark with a ternary template cannot clear random data by much more on this channel.
  The four sectors with a mark pass.
  The search window should therefore close soon after the expected mark, because a window that runs on after a missed mark can report a false one.

Other observations:

* In ``drift``, reader 1's gain code moves from 44 to about 52 over the first 10,000 cycles of tracking and then stays within 3 codes.
  The gain loop aims at the preamble's peak in acquisition and at ``t / 2`` in tracking, and the LMS, which weights the readers for the least error of ``y``, lowers reader 1's share, so the tracking gain loop raises its code.
  The phase difference does not move.
* In ``window``, once the leading reader saturates the early decisions are wrong, so the other reader's phase is not predicted and the run checks only the leading reader's bit.
* The window gives 1.5 samples either side of its centre, and 30 ppm over 40,000 cycles takes 1.2 of them.
  What is left must hold the settled phase's distance from the centre, which the specification does not bound.
  The scenarios place the sampling instant near the centre.
* In ``align`` the sector with reader 1 ahead has 60 errors in 9,522 bits and the sector with it behind has none.
  The difference comes from where the readers' sampling instants fall between converter samples, not from the sign of the offset.
  With the lead, reader 0 sits at window position 47 and reader 1 at 56, both far from a sample (phases 15 and 24).
  In generator trials that moved the sector start by 0.3 T either way, the lead gave 2 and 6 errors and the lag 2 and 46, and with the lag the 46 errors came with the readers at 56 and 46.
  A sweep of the offset from -0.5 to +0.4 T at the usual start gave 3 to 85 errors per sector, all within the bound, with the most errors between -0.2 and -0.3 T.
  These trials ran in the model only and are not part of the vector set.
* An automatic replay after a miss plays the same samples with the same configuration, so it misses again (``miss``).
* The replay-end cases of ``replay`` have limits of their own.
  ``sync_found`` is never seen at the port, because the short gate's sector clears it one cycle after the replay's detection sets it, so the detection is checked through ``sector_count`` and the bits.
  ``sync_missed`` is set by the live sector and the short gate as well, so COUNTS is what separates the cases.
  ``dec_sync_found`` cannot rise there, since a detection in a sector's last cycle keeps it low by rule.
  In every cycle these cases reach, ``replaying`` and ``replay_valid`` are equal, so the ``replay_valid`` term of the abort is not tested on its own.
  Rises from ``p + L + 5`` on are not covered.
* At power-up the defaults' search window is empty, so a sector started under a gate held through the reset could only show in COUNTS, the APB reads and the codes, which ``reset_clk`` checks.
* Some sectors that drive a loop to its limit are not checked against the written data: the steepest LMS step in ``drift`` (about half the bits are wrong), the 1,500 ppm sector in ``window``, and the floor and ceiling sectors in ``window``, whose gain is far off when the search window opens.
  Their outputs are still compared bit by bit with the model.
* In earlier vector sets the burst ahead of the masked sector in ``servo`` was overwritten by that sector's channel samples, so the servo gate was high over plain channel samples.
  The burst is now written after the sector.

Deliberate failures were seen: a flipped expected bit in ``clk.hex`` and in ``pclk.hex``, a shortened ``clk.hex``, a missing run folder, a copy of the RTL with ``dec_rel[5]`` inverted (port and rule failures), and a copy with ``apb_pslverr`` forced high in reset, each ended with ``BENCH FAIL``.
A bench copy with a short watchdog printed the watchdog message and failed.
On a copy of the RTL with the sector control of commit 51731ac, before its abort and gate-reset mend, the new vectors fail in ``replay`` and ``reset_clk`` and pass in the other ten runs.
``replay`` first fails at the COUNTS read after the first replay-end case (0x00030004 expected, 0x00020004 read) and then at the replay's nine bits (``dec_valid`` missing from clk edge 13,924), and ``reset_clk`` at the XFER_STATUS read under the power-up gate (3 expected, 0 read).
The generator's checks were seen to fail on the scenario mistakes found while writing them.
The checks of the refused accesses, the short sectors and the threshold sectors were also run on broken copies of their scenarios (a legal read among the refused accesses, four short sectors, gates of 130 cycles that overflow the queue, thresholds one higher in the second run of ``miss``, a first run of ``miss`` on another noise seed, and wrong SECTOR, XFER_STATUS and COUNTS values), and each failed.
The checks of the limit phases failed in the same way on these copies:

* ``drift`` with the LMS off: no coefficient moved.
* ``drift`` with ``lms_shift`` 3 in the steepest sector: no store at a limit.
* ``window`` at 500 ppm in place of 1,500: no integrator at its limit.
* ``window`` with ``gain_shift`` 11 in the floor and ceiling sectors: code 0 not reached within the acquisition.
* ``servo`` with a 30 LSB burst before the masked sector: no saturation.
* ``config`` with ``pred1`` at +10: no cost above 255.
* ``config`` replayed at a scale 32 above the one in use: no pass start fits.

Not covered here: gate-level simulation of the bench (run by the sign-off tool), scan shift (see the implementation notes), ``EQ_TAPS`` other than 8, a negative frequency error at the bound over the longest gate, and a pclk period that is not four clk periods.

Four-state reset simulation
---------------------------

``make reset-sim`` runs the block in Icarus from a state that is unknown everywhere, SRAM contents included, and checks that no control output is unknown once the resets end.
``scripts/reset_sim`` runs the RTL (about 5 s) and then the synthesized netlist with the kit's cell models (about 105 s), and prints ``RESET SIM PASS`` or ``RESET SIM FAIL`` for each.
The netlist run is the one that holds the reset terms of the clock-gate enables, because an RTL flop takes an unknown gated clock as a real edge and leaves reset with values that the cells would not give.
The stimulus in ``tests/reset/sector`` comes from the model through ``tests/reset/generate.py`` (``make reset-vectors``).
It holds ``rst_n`` low for 24 clk cycles and ``presetn`` for 6 pclk cycles with unknown samples, writes the configuration, and runs one sector with a 300-cycle read gate, a 64-cycle acquisition and a 96-cycle search, followed by a STATUS and a COUNTS read.
The bench's SRAM models corrupt whatever an unknown enable, write enable or address could have written.

From the edge at which ``rst_n`` rises to 32 cycles after the last valid bit, every clk edge checks that ``dec_valid``, ``dec_sync_found``, ``dec_sector_start`` and the four front-end codes are known, as are ``apb_pready`` and ``apb_pslverr`` once ``presetn`` has risen.
``dec_bit`` and ``dec_rel`` must be known while ``dec_valid`` is high and 0 while it is low, and ``apb_prdata`` must be known when a read completes.
Every output is also compared with the model, and the run must give all 158 valid bits and one ``dec_sector_start``.
Both levels pass, and with ``reset_clk`` this covers review case 7.

We removed the reset term from one clock-gate enable at a time, in copies of the RTL and of the netlist (where the reset input of the gate that forms the enable was tied inactive):

.. list-table::
   :header-rows: 1

   * - enable without its reset
     - RTL
     - netlist
   * - APB live registers, configuration shadows, capture address
     - fail
     - fail
   * - equalizer taps and timing loops (one shared term in the netlist), gain and offset loops, mark and miss counters
     - pass
     - fail
   * - APB held and access registers, sector counter, sample-buffer slots and read path, sync correlator
     - pass
     - pass

The enables in the last row load their registers before use within one sector without replay, so their reset terms are not seen at the ports in this run.
A missing stimulus file, a truncated ``clk.hex``, a missing netlist, no ``iverilog`` on the path and an Icarus 12 that cannot drive the cells' delayed timing-check nets each ended with ``RESET SIM FAIL``.
Not covered: replay, a reset of one clock domain alone (``reset_clk`` and ``reset_pclk`` in the testbench), and the netlist after scan stitching and placement.

Coverage
--------

The sign-off tool's coverage check counts the RTL lines and branches that the bench runs reach, with the instances of a module taken as one, and needs 90% of each.
The figures below are those of the eleven runs before ``align`` on the RTL of aeab73e.
The previous vector set reached 968 of 986 lines (98.2%) and 420 of 434 branches (96.8%).
The sixteen entries of its uncovered list were the COEF_NOW read path, saturations that no run drove, and the two branches argued below.
We added the phases below, and the check now reaches 985 of 986 lines (99.9%) and 432 of 434 branches (99.5%) in 50 s.

.. list-table::
   :header-rows: 1
   :widths: 34 32 34

   * - place
     - function
     - reached now by
   * - ``rdch_cdc.sv`` lines 154 to 157
     - COEF_NOW read select
     - ``drift``, COEF_NOW reads after tracking
   * - ``rdch_equalizer.sv`` lines 149 and 151
     - coefficient store saturation
     - ``drift``, steepest LMS step
   * - ``rdch_equalizer_chain.sv`` lines 95 and 97
     - partial-sum saturation
     - ``drift``, steepest LMS step
   * - ``rdch_frontend_interp.sv`` line 62
     - saturation of ``z``
     - ``servo``, full-scale burst
   * - ``rdch_frontend_level_step.sv`` line 21
     - code integrator held at 0
     - ``window``, floor sector
   * - ``rdch_frontend_timing.sv`` line 130
     - timing integrator saturation
     - ``window``, 1,500 ppm sector
   * - ``rdch_sova.sv`` lines 194 and 195
     - backward-pass cost saturation
     - ``config``, steep predictors

No input reaches the two branches left while ``scan_en`` is low:

* ``rdch_acs.sv`` line 103, the saturating arm of ``rel_next``.
  ``offset`` is a path metric less the best one.
  Branch metrics are at most 63, and every state is reached in three steps from the best state of three steps before, so no path metric lies more than 189 above the best (the derivation of the path-metric width in the specification).
  The metrics start equal from reset, so ``offset`` never exceeds 255.
* ``rdch_apb_regs.sv`` line 260, the default arm of the configuration write decode.
  The live registers are clocked only in a pclk reset and by a configuration write, and the case decodes only writes below 0x100 (COEF writes take the other branch).
  Such a write must be mapped and not read-only, so its word index lies in 1 to 14, because writes to ID (index 0) and XFER_STATUS (index 15) end with PSLVERR.
  With ``scan_en`` high the clock gate passes every edge, but the testbench holds ``scan_en`` low.

Mutants
-------

The sign-off tool's mutant check draws 30 mutants over all modules and 20 more in control logic, and runs every bench run on each one.
It needs 26 of 30 and 14 of 20 caught.
An earlier vector set caught 25 of 30 and 15 of 20.
We answered the survivors with the phases below, which brought the check to 28 of 30 and 18 of 20.
With the limit phases of the coverage section it catches 29 of 30 and 18 of 20 with the same draw, in 329 s on a loaded machine.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - mutant
     - change
     - why no run saw it
     - caught now by
   * - 1
     - ``rdch_frontend_timing.sv`` line 86, bit 0 of ``15 - kp`` stuck at 1 (reader 1)
     - every run used even gain shifts, for which that bit is 1 anyway
     - ``config``, short sectors with ``kp_acq`` 7
   * - 9
     - ``rdch_apb_regs.sv`` line 295, the held copy of bit 0 of ``sync_template[7]`` stuck at 0
     - position 7 of the template is 0 (code 00)
     - ``miss``, second template, which weights position 7, at its exact threshold
   * - 14
     - ``rdch_sync.sv`` line 51, position 2 counted as negative for code 10 instead of 11
     - position 2 of the template is +1, and the total moves by one only
     - ``miss``, second template, which has -1 at position 2, so the peak falls one below its exact threshold
   * - 90
     - ``rdch_sova_flags.sv`` line 51, flag queue entry 1 loaded in every cycle in which it is the write position
     - the entry is only in use when the queue holds eight changes, and no run filled it
     - ``config``, short sectors
   * - 94
     - ``rdch_cdc.sv`` line 140, ``acc_write`` stuck at 1 in the command pulses
     - the master drove zero PWDATA in reads
     - every run, since reads drive random PWDATA (first caught in ``replay``)
   * - 100
     - ``rdch_apb_regs.sv`` line 130, COMMAND not write-only
     - no run read COMMAND
     - ``config``, refused accesses
   * - 7
     - ``rdch_sova_step_pair.sv`` line 31, bit 0 of ``cost[1] - cost[5]`` inverted in the first-step compare of state 2
     - the compare changes only when the path through state 1 is exactly one below the path through state 5 and ``cost[1] - cost[5]`` is even, and the cost of state 2 that is then one too high shows only in small costs
     - ``config``, weak target, in which five reliabilities differ by one

Mutant 7 is rare even at the weak target.
Replays of the backward pass with this change, on ACS words of model runs at g0 = g1 = 2 with 7,500 to 9,500 valid bits each, changed 1 to 11 valid bits per run, so a new vector set must be put through the mutant check again before its figures are quoted.

The draw depends on the RTL, and it changed with commit aeab73e, which moved the ACS comparisons and declared the branch-metric bank then named ``first`` packed.
The new draw catches 29 of 30 and 19 of 20.
Its survivors are 31 and 107, the row-39 load of the old draw's 108, and the old draw's 93 is no longer drawn.
By the arguments below, none of the three changes a port under any input, and the bars allow for them.

* 31, ``rdch_sector.sv`` line 255, ``~data_flag`` stuck at 1 in ``idle``.
  ``cfg_ok`` could then rise in a cycle with ``data_flag`` high and ``sova_busy`` low.
  ``sova_busy`` rises in the cycle after every data flag and holds for 389 cycles, so that flag must be the first one of a sector or replay.
  A detection in cycle ``h`` needs ``run`` in cycle ``h`` and makes ``h - 8`` the first data sample, so eight more samples of the sector run after it.
  A wrapped replay whose first sample is its only one was aborted, and the live sector that follows runs from two cycles later.
  Either way ``run_line`` holds a running sample in the cycle of that flag, and ``idle`` stays low.
* 93, ``rdch_npbm.sv`` line 85 before aeab73e, the load of ``first[0]`` (the newer prediction term of that RTL) enabled in reset too.
  During a reset ``first[0]`` then takes the prediction instead of 0.
  From the second reset cycle on ``cfg`` holds its defaults and the prediction is 0, so only a one-cycle reset leaves a difference.
  After it the target, predictors and coefficients stay at zero until a transfer lands, so every branch metric is 0 except branches 0 and 1 for one step, and the path metrics are equal again within three steps.
  The ACS words of those steps are never decided, because a backward pass only uses words at or after the data bits it decides, and the first data bit follows the configuration and a found mark.
  The loops hold while no sector runs.
* 108 (107 in the new draw), ``rdch_sova_buffer.sv`` line 24, row 39 of buffer 0 also loaded while buffer 1 fills.
  The extra load comes at pass phase 88 of a period in which buffer 0 is read, after its entries 78 and 79 were read at phases 78 and 79.
  In the next period the fill of buffer 0 rewrites the row at phase 88, before they are read again.
  The same holds for rows 0 to 42 of either buffer, and from row 43 on the extra load comes before the read.

Commit 7d1a56d replaced the TED's ``g0_product_old`` by ``newest_product``, so the draw changes again.
On commit 54b93be, whose detector then held the merged prediction bank, the draw had one survivor in control (107, the row-39 case above) and none in the whole, 100% and 95.0% caught, with coverage at 99.9% of lines and 99.5% of branches (CI rehearsal of that commit).
On commit 5a3f79b, which keeps the detector's banks of ``signoff-5``, the draw again leaves 31 and 107, 96.7% and 95.0% caught, with coverage at 99.9% of lines and 99.5% of branches (``signoff run --only lock,design,bench,mutants,coverage``).
On commit 1b8007f, with the sector control's abort and gate-reset mend and its two extended runs, the draw leaves the same two, 31 now at line 255, again 96.7% and 95.0% caught with coverage at 99.9% of lines and 99.5% of branches (same command, the mutants in 146 s).

Regenerating
------------

``python3 -m model.generate`` from the repository root rewrites every run folder and ``tests/cases/README.txt``, using two processes.
``python3 -m model.generate NAME ...`` rewrites some runs only.
It prints each run's checks and ends with a non-zero status when any check fails, after writing the vectors.
The vectors come from the model, so any change to the model or to the configuration rules needs a new set.
