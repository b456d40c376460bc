Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and got only the requirements and the plan.
They worked concrete cases through it and reported only faults they could show.
A second review of the plan later added six cases (R1 to R6).
Each row gives the failing case, its severity, the fix now in the design, and the test or run that covers it.
A test named here is a run of the top-level testbench (``+test=NAME``) unless it says otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - At 100 ppm the phase wraps every 10,000 cycles, so the three window offsets run out within 20,000 cycles and a long sector drops or repeats a bit.
     - serious
     - ``clk`` is frequency-locked to the data rate. The specification states a residual error of at most 30 ppm and a longest gate of 40,000 cycles and derives the window depth. A wrap past either end saturates the phase and sets a sticky loss-of-lock bit.
     - ``window``: the bound over the longest gate, and beyond it with the bit set
   * - 2
     - The centre tap sits at window position offset + 2, so the planned loop count of 14 held only at the newest offset and reached 16 at the oldest.
     - serious
     - The count is taken at the oldest offset. The coefficient table is read from the phase register inside the products stage and the TED is merged with the loop filter, giving 13, 14 and 15.
     - ``scripts/loop_latency.py`` on the elaborated RTL, against ``LOOP_EDGES_*`` and the model, and its netlist mode (``make latency-netlist``, 13, 14 and 15 on the routed netlist of run ``signoff-4``); unit test of the front end
   * - 3
     - A discarded branch on a competitor's own path (difference 1, merging into a competitor with difference 2) gives the opposite bit at cost 3, but per-state minima seeded only at maximum-likelihood states report 40.
     - serious
     - One backward pass per L cycles with an add-min recursion over all eight states, two steps per cycle, banks interleaved by time so that every bank sees one access per cycle.
     - unit test of ``rdch_sova`` (directed case); ``workload`` holds a bit where the two rules differ
   * - 4
     - With one LIFO emptied and filled in the same period, the first pop returns the row just pushed, so every block is wrong from its second bit.
     - serious
     - Two L-entry output buffers alternate, one filled by the pass and one read in time order.
     - ``workload``, bit-exact across many block boundaries
   * - 5
     - With one detector input and one set of decisions for both timing loops, the two phases are equal, so a 0.3 T lag of reader 1 is never removed and the LMS builds a fractional delay instead.
     - moderate
     - Each reader's TED uses its own partial sum. The main taps are programmed, not adapted.
     - ``workload`` with a 0.3 T reader offset; both phases settle. ``align`` with reader 1 0.3 T ahead and 0.3 T behind (twelve runs pass on commit 6d219d0, and in the gate-level runs of the closing run ``signoff-8``)
   * - 6
     - Sliced samples lose the mark under a 1+D-like target: found about 57% of the time, and random data passes about once per 300 positions.
     - moderate
     - Each reader correlates its interpolator output with a ternary template of expected levels, and the sum of both is compared with the threshold.
     - ``sync``: detection at g0 = g1 with noise, no false detection on a long random record
   * - 7
     - With adaptation off the coefficient gate passes no edge during reset, so coefficients keep old values or stay unknown after power-up.
     - serious
     - Every clock-gate enable includes its domain's synchronized reset.
     - ``reset_clk``; the four-state reset simulation (``make reset-sim``)
   * - 8
     - After an even number of transfers a pclk reset leaves request equal to acknowledge, so clk keeps stale settings, and a short rst_n pulse can fall between pclk edges.
     - serious
     - A "configuration needed" level, held by clk from either reset until a transfer lands, drives both the transfer and PSLVERR. clk-side accesses complete only on clk's acknowledge.
     - ``reset_clk`` (one-cycle pulse), ``reset_pclk`` (both parities), each with an access in the first cycle after the reset
   * - 9
     - Replayed samples cannot respond to the codes, so a preamble captured 10% low drives the gain code to 63 and the next sector clips.
     - serious
     - Codes and integrators hold during a replay.
     - ``replay``: gain and offset errors, with and without an abort
   * - 10
     - With a long gate and a missed mark the buffer ends up holding only data, and after a short sector it mixes two sectors.
     - serious
     - The write address is latched at each rise, capture stops when the window closes without a mark, and a window closing later than 2,048 cycles after the rise is refused.
     - ``miss``: long sector with a missed mark, back-to-back sectors, replay that finds the mark
   * - 11
     - Stage balance of 0 to 80 ps cannot come from sizing alone, since a register hop has about 870 ps of slack.
     - serious
     - The stages are the banks on the loop and the equalizer data path. Light steps are merged so each stage carries 600 to 900 ps of LVT logic.
     - ``scripts/stage_slack`` (``make stage-slack``) on the routed design of the closing run ``signoff-12``: 1 of 41 stages over 80 ps, the error history (217.6 ps, whose worst path is the reset; three attempts to fill it missed the clock in runs ``closing-a`` and ``signoff-6`` and a synthesis trial). The TED's newest term in the best-state stage (run ``signoff-7``) and the comparison split of two bits into the ACS stage (``signoff-8``) brought the early decisions from 222 ps and the path metrics from 117 ps into the window; reader 1's early decision read 82.5 ps in ``signoff-9`` and 44.8 ps in ``signoff-12``, and a split of one bit (run ``split-trial``) put both further out. The error history stays open with three attempts
   * - 12
     - SRAM hold repair and shift-mode hold need about 3,600 buffers against 2,000 planned.
     - moderate
     - 4,000 budgeted, HB delay cells allowed, room at each SRAM pin face.
     - Run ``signoff-1``: 3,965 hold buffers after the tree and 104 more at global route, all ``BUFx2`` because the HB cells are still barred (``runs/full_run.rst``)
   * - 13
     - An outline fixed from 10 taps gives 56.4% utilization at 14 taps.
     - moderate
     - The floorplan script derives the outline at 53% from the synthesized area at the chosen ``EQ_TAPS``.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A sector that runs past 2,048 cycles after its mark wraps the ring. A replay from the latched address then plays the newest part first, jumps back, and has no preamble.
     - serious
     - The buffer records that capture wrapped. Such a replay starts from the oldest word, in time order, and runs in tracking from the loop state left at the end of the sector, with no sync search. All its bits are data.
     - ``wrap``
   * - R2
     - After a clk reset the configuration is lost until a transfer lands, which takes 10 to 15 ns. A gate that rises sooner runs the whole sector on reset values, and a zero threshold finds a false mark at once.
     - serious
     - A clk-side "configured" bit, cleared only by the clk reset, gates the read gate. After it sets, a fresh rising edge is needed.
     - ``config``: clk reset just before a gate rise
   * - R3
     - A configuration that lands at the gate's fall changes the scale factor of the last bits still in the backward pass, and the target and predictors of the last samples.
     - serious
     - A transfer lands only with the gate low, no replay running or pending, and the last valid bit of the previous sector gone.
     - ``config``: configuration write during a sector
   * - R4
     - A skew setting in sync detection alone cannot be matched by the equalizer, whose main taps are fixed at the same index, so reader 1's TED cannot lock.
     - moderate
     - The skew setting is removed. The interface requires the front end to deliver both readers aligned to the same bit within the interpolator's range.
     - ``workload`` with a 0.3 T reader offset; ``align``: reader 1 0.3 T ahead and 0.3 T behind, the ends of the allowed alignment
   * - R5
     - With only the main tap fixed, the LMS can move its two neighbours in opposite directions, which is a small delay that the timing loop follows, so phase and taps can drift together.
     - moderate
     - Tap 3, next to the main tap, is also held at its programmed value and left out of the LMS rotation.
     - ``drift``: long tracking run
   * - R6
     - The servo gate has no defined function, so the formatter, the front end and this block can each read it differently.
     - moderate
     - The servo gate masks the read gate. Its effect on every loop, on capture, replay and ``dec_valid`` is specified for each combination of the gates and a replay.
     - ``servo``
