Soft-output backward pass
~~~~~~~~~~~~~~~~~~~~~~~~~

``rdch_sova`` turns the ACS words into hard decisions with reliabilities.
The reliability is the max-log value c(M1 - M0) of "Signal Space Detection for DVD Optical Recording" (section V), the metric distance between the best path and the best path with the other bit, taken over a window of 128 to 255 steps.
The words of the last 384 steps rotate through three 128x64 banks.
Every 128 cycles a backward pass starts at a new step and walks 255 steps back over all eight states, two steps per cycle.
It decides the bits of its 128 oldest times, each after at least 128 steps of warm-up, and these bits leave in reverse order.
Two 128-entry output buffers put them back in time order, one bit per cycle.
The data and first-bit flags reach the output by their own path with the same latency.

The unit is built from ``rdch_sova`` (bank control, cost registers, port registers), ``rdch_sova_step_pair``, two ``rdch_sova_extract``, ``rdch_sova_buffer`` and ``rdch_sova_flags``, with the banks behind ``rdch_sram_128x64``.
Its model is ``Sova`` in ``model/sova.py``.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1 each
     - main clock, synchronous reset, clock-gate test enable
   * - ``cfg``
     - in
     - ``cfg_t``
     - uses ``rel_scale`` only
   * - ``word``
     - in
     - 64
     - ACS word of step n in cycle n + 2, with the decision of state s in bit s and its metric difference in bits 8 + 7s to 14 + 7s
   * - ``rel_metric``
     - in
     - 8 x 8
     - path metrics after step n relative to the best state, saturated at 255, in cycle n + 3, state 0 in bits 7 to 0
   * - ``data_flag``
     - in
     - 1
     - step n is a data bit of a sector, in the cycle of its word
   * - ``first_flag``
     - in
     - 1
     - step n is the first data bit of a sector, in the cycle of its word
   * - ``dec_valid``, ``dec_bit``, ``dec_rel``, ``dec_sector_start``
     - out
     - 1, 1, 6, 1
     - port registers of the block
   * - ``busy``
     - out
     - 1
     - a step with ``data_flag`` set has entered the unit and its bit has not left the port registers

Cycles and steps are counted from reset.
Cycle 0 is the first cycle with ``rst`` low, and step n is the step whose word is on ``word`` in cycle n + 2.

Formats
^^^^^^^

.. list-table::
   :header-rows: 1

   * - value
     - width
     - format
   * - metric difference ``diff(s, t)``
     - 7
     - unsigned, from bits 8 + 7s up of the word of step t
   * - initial cost
     - 8
     - ``rel_metric`` of the pass's newest step, unsigned
   * - cost
     - 8
     - unsigned, saturated at 255 after every step
   * - opposite cost
     - 8
     - unsigned, least cost among the states with the other newest bit
   * - scaled cost
     - 16
     - ``opposite * rel_scale + 32``, exact
   * - reliability
     - 5
     - ``floor(scaled / 64)``, saturated at 31
   * - output buffer entry
     - 6
     - decision in bit 5, reliability in bits 4 to 0

Backward pass
^^^^^^^^^^^^^

The state convention is that of "Bits and levels".
State q at time t-1 has the successors ``LOW = q >> 1`` and ``HIGH = (q >> 1) + 4`` at time t.
It is the survivor of successor s when the decision bit of s in the word of step t equals ``q mod 2``.
One step from time t to time t-1 uses the word of step t:

.. code-block:: text

   via(q, s) = cost_t(s) + (q is the survivor of s ? 0 : diff(s, t))
   cost_t-1(q) = min(255, min(via(q, LOW), via(q, HIGH)))

A pass has a newest step t0, a multiple of 128.
It starts from the ``rel_metric`` of step t0 as cost_t0 and makes 255 steps down to cost at time t0 - 255.
At each time t from t0 - 128 down to t0 - 255, the decision and reliability of step t come from cost_t:

.. code-block:: text

   bit(t) = 0 if any of cost_t(0) to cost_t(3) is 0, else 1
   opposite(t) = min of cost_t(4) to cost_t(7) if bit(t) is 0, else min of cost_t(0) to cost_t(3)
   rel(t) = min(31, floor((opposite(t) * rel_scale + 32) / 64))

The decision is therefore the newest bit of the lowest-index state at cost 0.
While ``rel_metric`` holds a 0, as it does from the ACS, one state stays at cost 0 at every time, because the survivor of a state at cost 0 inherits the cost unchanged.
The rules above are defined for any input, so a testbench may also drive words and metrics that no ACS produces.

Every step t is decided by exactly one pass, the one whose newest step t0 lies in t + 128 to t + 255.
The bit sees at least 128 steps of the future in its cost, and at most 255.

``rel_scale`` is sampled in cycle t0 + 7 + floor((t0 - t) / 2) for step t.
A change of ``rel_scale`` in mid-sector therefore splits a block at a point that a model must reproduce with this rule.

Traceback banks
^^^^^^^^^^^^^^^

The word of step n is written in cycle n + 2, the cycle in which it is on the input, into bank n mod 3 at address (n div 3) mod 128.
There is no register between the port and the macro data pins, because the word is already a register of the ACS.
Every bank is accessed in every cycle, one bank with the write and the other two with the reads of the pass.
Cycle 0 has no access, so the word of step -2 is never written and no output depends on it.

The pass with newest step t0 reads steps t0 - 2j and t0 - 2j - 1 in cycle t0 + 3 + j, for j from 0 to 127.
In that cycle the write is step t0 + 1 + j.
The two reads are 3j + 1 and 3j + 2 steps behind the write, so for every j they lie two banks and one bank after the written one (modulo 3).
The oldest read, step t0 - 255 at j = 127, is 383 steps behind the write.
Its location is written next by step t0 + 129 in cycle t0 + 131, one cycle after the read.
A pass length of 128 is thus the longest that fits 384 words, and the pipeline does not shorten it, because the first read takes the word written in the cycle before it.

The macro delivers read data about 220 ps after the clock in its typical-only view, so the two read words are registered before the recursion uses them.
The read words are steered by the bank written in the following cycle.
The newer word comes from the bank after it (modulo 3), and the older word from the written bank itself, whose output still holds the read data until that cycle ends.

Pass schedule
^^^^^^^^^^^^^

The cycles below are given for the pass with newest step t0, and j runs from 0 to 127.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - t0 + 2
     - word of step t0 written
   * - t0 + 3
     - ``rel_metric`` of step t0 captured as the initial costs
   * - t0 + 3 + j
     - banks read steps t0 - 2j and t0 - 2j - 1
   * - t0 + 4 + j
     - read words registered
   * - t0 + 4
     - initial costs loaded into the cost register (last cycle of the previous pass)
   * - t0 + 5 + j
     - cost register at time t0 - 2j, two steps to time t0 - 2j - 2, costs at t0 - 2j and t0 - 2j - 1 kept for extraction when j is at least 64
   * - t0 + 6 + j
     - decisions and opposite costs of steps t0 - 2j and t0 - 2j - 1
   * - t0 + 7 + j
     - scaling with ``rel_scale``, rounding and saturation
   * - t0 + 8 + j
     - both results written into row 127 - j of the buffer being filled, for j from 64 to 127
   * - t0 + 136 + e
     - entry e, step t0 - 255 + e, read into the port registers, for e from 0 to 127

In the last cycle of a pass (j = 127) the cost register takes the next pass's initial costs, so the second step of that cycle (from time t0 - 255, using the word of step t0 - 255) is computed but not kept.
A buffer is filled during cycles t0 + 72 to t0 + 135 and read during cycles t0 + 136 to t0 + 263, while the other buffer is filled by the next pass.
Row r of a buffer holds entry 2r (the older step) and entry 2r + 1 (the newer step).

Latency and outputs
^^^^^^^^^^^^^^^^^^^

The result of step n is on the port registers in cycle n + 392, 390 cycles after its word was on the input.
The latency is the same for every step.

.. list-table::
   :header-rows: 1

   * - output in cycle c
     - value
   * - ``dec_valid``
     - ``data_flag`` of cycle c - 390, and 0 for c below 390
   * - ``dec_sector_start``
     - ``first_flag`` of cycle c - 390, and 0 for c below 390
   * - ``dec_bit``
     - bit(c - 392) while ``dec_valid`` is 1, else 0
   * - ``dec_rel``
     - {bit, rel} of step c - 392 while ``dec_valid`` is 1, else 0
   * - ``busy``
     - 1 if ``data_flag`` was 1 in any cycle from c - 390 to c - 1 (not before cycle 0), else 0

The flag rows hold under the spacing rule of the next section.

Flags
^^^^^

The flags do not travel with the word, which has no spare bit.
Instead a queue in ``rdch_sova_flags`` keeps the changes of the pair (``data_flag``, ``first_flag``).
When the pair in cycle c differs from the pair of cycle c - 1 (taken as (0, 0) in cycle 0), the change is queued, and in cycle c + 389 it sets ``dec_valid`` and ``dec_sector_start`` from cycle c + 390 on.
The queue has eight entries.
A change that finds eight entries queued, none of which leaves in that cycle, is dropped, and the output flags keep their previous values until the next change arrives.

The flags are exact when there are at most eight changes of the pair in any 389 consecutive cycles.
A sector with its first flag on its first data bit makes at most three changes.
When the first data bits of sectors k and k + 2 are at least 389 steps apart, any 389 cycles hold at most seven changes, so the rule holds.
A replay aborted by a rising gate just after its mark is followed by the data of the next live sector about ``acq_len`` + 11 cycles later.
This is covered as long as the sector after that live sector starts at least 389 steps after the replay.
The sector unit must keep to this spacing.

``busy`` comes from a counter that is loaded with 389 by every cycle with ``data_flag`` set, because the last data step to enter is always the last to leave.

Reset
^^^^^

``rst`` returns every register to its reset value, empties the flag queue and drops every step in flight.
The banks keep their words, but no output after the reset depends on a word from before it.
The macro access of a cycle with ``rst`` set still follows the control registers of that cycle, which is not visible at any output.
A data flag in cycle 0 is taken like any other (step -2).

Implementation
^^^^^^^^^^^^^^

The two steps of a cycle are the critical path of the unit.
``rdch_sova_step_pair`` computes the first step in the usual way for the costs at time t-1, which go to extraction.
For the second step it sums each of the four two-step paths from a state directly from the costs at time t and both penalties.
It compares each path through the low successor with each path through the high one, in parallel with the first step's compare.
The first step's results then only select among finished sums and compare results, so the path from the cost register back to itself holds one three-input add and one compare, followed by selects, the saturation and the load of a new pass.
The sums stay below 512, so the step pair works on 9 bits and saturates once at the end.
This is exact because the saturation commutes with the minimum and with adding a non-negative penalty.

A 9-bit phase counter, reset to 120, times the pass.
Its value in cycle t0 + 8 + j is j modulo 128, so it gives the buffer row (127 - j) and, during reading, the entry e directly.
Bit 7 selects the buffer being filled and its inverse the buffer being read.
The flag queue compares its entries with the same counter.

Clock gates (``rdch_clock_gate``) enable the initial-cost register once per pass, the extraction registers in the half of the pass that is kept, each output buffer row of 12 bits when it is written, and each flag queue entry.
Every gate enable includes ``rst``.

Directed case
^^^^^^^^^^^^^

This case separates the max-log rule from a rule that seeds per-state minima only at the maximum-likelihood states (the rule of Hagenauer's soft-output Viterbi algorithm).
Every word has all decisions 0, so the survivor of state s is 2s mod 8 and the best path stays in state 0.
Every metric difference is 40, except two:

* in the word of step m, the difference of state 0 is 2,
* in the word of step m - 1, the difference of state 1 is 1.

``rel_metric`` is 0 for state 0 and 40 for states 1 to 7 at every step, and ``rel_scale`` is 64.
The competitor that merges into state 0 at step m (states 4, 2, 1 at steps m - 3 to m - 1) has the other bit only at step m - 3, at cost 2.
A path that leaves this competitor at step m - 1 through the discarded branch into state 1 (states 4, 6, 3 at steps m - 4 to m - 2) has the other bit at step m - 4, at cost 2 + 1 = 3.
The rule seeded at the best path only sees the merges into state 0 and gives step m - 4 the difference 40 of the merge at step m - 1.

With data flags on steps 400 to 799 after a reset and m = 700, every one of these steps must leave with ``dec_bit`` 0 and magnitude 31, except step 696 with magnitude 3 and step 697 with magnitude 2.
The unit test drives this case.

Unit test
^^^^^^^^^

``tests/unit/sova/run.sh`` writes vectors from the model into the build folder, builds the testbench with Verilator and compares every output in every cycle from the first reset on.
It then runs the same testbench in Icarus, where an unknown output after reset also fails.
The macro is simulated by the behavioural model in ``tb/fakeram7_128x64.sv``, because the kit ships only an empty view of it.
The vectors come from an 8-state detector on a 4-tap target with noise, sectors as close as the flag rule allows, the directed case, a one-cycle reset with a data flag set on both sides of it, changes of ``rel_scale`` in mid-sector, and a stretch of random words, metrics and flags that overflows the flag queue.
Before the vectors are written, the script checks the model against the definitions of this section: every valid bit and reliability from its own backward pass, the flag and ``busy`` rows of the output table, the sent bits at low noise, and the directed case.
