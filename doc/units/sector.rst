Sector control
~~~~~~~~~~~~~~

``rdch_sector`` decides when the block works on a sector.
It registers the formatter gates, starts a live sector on a rising effective gate, searches for the sync mark of both readers, captures the samples into the sample buffer and plays them back for a replay.
It drives the mode record that every other unit follows, flags the data bits for ``rdch_sova`` and tells the register crossing when a configuration may land.
Its model is ``Sector`` in ``model/sector.py``.

The unit contains ``u_sync`` (``rdch_sync``, the correlator) and ``u_sbuf`` (``rdch_sample_buffer``), which holds the four macros ``bank0`` to ``bank3`` behind ``rdch_sram_256x32``.
The controls between these three modules are combinational, because a capture or a replay is decided one cycle ahead from the gate input registers.
The top level therefore instantiates ``rdch_sector`` alone.

Ports
^^^^^

Every output is a register output.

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
     - uses ``acq_len``, ``search_len``, ``miss_replay_en``, ``sync_template``, ``sync_threshold``
   * - ``configured``
     - in
     - 1
     - a configuration has landed since the clk reset
   * - ``replay_cmd``, ``clear_sticky``
     - in
     - 1 each
     - one-cycle command pulses from the register crossing
   * - ``cfg_ok``
     - out
     - 1
     - a configuration transfer may land at the next edge
   * - ``fmt_read_gate``, ``fmt_servo_gate``
     - in
     - 1 each
     - formatter gates at the block ports
   * - ``dec_sync_found``
     - out
     - 1
     - port register, high from the detection of the mark to the end of the sector
   * - ``sample_q0``, ``sample_q1``
     - in
     - 7 each
     - window position 0 of each front end, two's complement
   * - ``z0``, ``z1``
     - in
     - 8 each
     - interpolator outputs, signed
   * - ``mode``
     - out
     - ``mode_t``
     - sector state for every unit
   * - ``replay_sample0``, ``replay_sample1``
     - out
     - 7 each
     - replayed samples for the front ends, 0 outside a replay
   * - ``sova_busy``
     - in
     - 1
     - ``busy`` of ``rdch_sova``
   * - ``data_flag``, ``first_flag``
     - out
     - 1 each
     - the ACS word of this cycle carries a data bit, and the first data bit of a sector
   * - ``sync_found``, ``sync_missed``, ``replay_busy``, ``capture_wrapped``
     - out
     - 1 each
     - status bits, see `Status`_
   * - ``sector_count``, ``miss_count``
     - out
     - 16 each
     - status counters, wrapping

Notation
^^^^^^^^

``x[n]`` is the value that register or input ``x`` holds in cycle ``n``, and the clock edge at the end of cycle ``n`` loads ``x[n+1]``.
We write ``x'`` for ``x[n+1]`` in the equations, where every other name is taken in cycle ``n``.
When ``rst`` is 1 in cycle ``n``, every register takes its reset value in cycle ``n+1`` and nothing else happens, except the macro access of that cycle (see `Reset of the sector unit`_).
The reset value is 0, except for ``read_gate_q`` and ``gate``, whose reset value is 1.

The sample of cycle ``s`` is ``sample_q[s]``.
At the middle window offset its main response is in ``z[s+5]``, and the ACS word of its bit is in cycle ``s+10``.
The unit takes these two delays as fixed.
The front end loads ``replay_sample[n]`` into ``sample_q[n+1]`` when ``mode.replay[n]`` is 1, and the unit relies on that.

Live sectors
^^^^^^^^^^^^

The gate input registers load ``fmt_read_gate`` and ``fmt_servo_gate`` at every edge.
The effective gate ``E = read_gate_q & ~servo_gate_q`` is registered once more into ``gate``, and a rise is a cycle ``x`` with ``E[x] = 1`` and ``gate[x] = 0``.

A rise in cycle ``x`` starts a live sector in cycle ``c0 = x + 2`` if ``configured[x]`` is 1, that is, if a configuration landed at the edge that loaded ``read_gate_q[x]`` or earlier.
The sector's samples are those of cycles ``c0`` to ``c1 - 1``, where ``c1 = y + 2`` for the first cycle ``y > x`` with ``E[y] = 0``.
At the ports this means that a sample belongs to the sector when it is captured two edges after an edge that captured the read gate high and the servo gate low.
A rise with ``configured`` low is ignored together with the rest of that gate.
``rst`` leaves the effective gate high in the first cycle after the reset, so a gate held high through the reset is no rise.
After a clk reset, a gate that was high through the reset, or high in the cycle at whose end the first configuration landed, therefore starts no sector until it falls and rises again.

We number the samples of a sector ``n = 0, 1, ...`` from its first cycle.
The same numbering holds for a replay, whose first cycle is ``r0`` (see `Replay`_).
``A`` and ``S`` stand for ``acq_len`` and ``search_len``.

Mode record
^^^^^^^^^^^

The mode fields refer to the sample of the same cycle, except ``replay``, which selects the input of the front end one cycle ahead.

.. list-table::
   :header-rows: 1

   * - field
     - live sector
     - replay of an unwrapped capture
     - replay of a wrapped capture
   * - ``run``
     - ``c0`` to ``c1 - 1``
     - ``r0`` to ``r0 + L - 1``
     - ``r0`` to ``r0 + L - 1``
   * - ``acq``
     - ``n < A`` while ``run``
     - ``n < A`` while ``run``
     - 0
   * - ``restart``
     - ``n = 0``
     - ``n = 0``
     - 0
   * - ``replay``
     - 0
     - ``r0 - 1`` to ``r0 + L - 1``
     - ``r0 - 1`` to ``r0 + L - 1``

For a rise in cycle ``x`` the fields change in cycle ``x + 2``, two cycles after the gate input registers first show the effective gate high.
The fall is seen the same way, so ``run`` is the effective gate of the input registers delayed by two cycles.
A rise that aborts a replay clears ``run`` and ``replay`` in cycle ``x + 1`` (see `Abort`_).
The field ``replay`` also covers the last sample of a replay, so the gain and offset loops, which load only with ``run`` = 1 and ``replay`` = 0, hold through the whole replay.

Sync search
^^^^^^^^^^^

A live sector and a replay of an unwrapped capture search for the mark.
Both readers are correlated with the same 32-position template.
The template gives a weight ``T_i`` for each position ``i`` from the two bits ``sync_template[i]`` (01 is +1, 11 is -1, 00 and 10 are 0), with position 0 the oldest.
Since the readers share the template and arrive aligned, the sum of the two correlations is computed as one correlation of the reader sum ``u = z0 + z1``.

The correlator advances only in cycles where the unit searches, that is from ``n = 0`` to the cycle in which the search stops, both included.
In each such cycle it takes ``u[c]`` (9 bits, exact).
Let ``P_31`` be the value taken in cycle ``h - 4`` and ``P_0`` to ``P_30`` the 31 values taken before it, oldest first (0 after a reset).
In every cycle ``h`` of the search window the hit is

.. code-block:: text

   hit[h] = (T_0 P_0 + T_1 P_1 + ... + T_31 P_31) >= sync_threshold     (signed)

The sum is exact in every stage, so nothing is rounded or saturated.
The groups of eight positions take 13 bits, their total 15 bits, and the comparison is made on 16 bits.
The pipeline is one register for ``u``, one for the four group sums, one for the total and one for the hit.

Hits count in the window ``A + 9 <= n <= A + S + 8``.
The last sample of the mark is then the sample of cycle ``h - 9``, which lies in samples ``A`` to ``A + S - 1`` of the sector.
The first hit in the window is the detection (``found``), and the search stops.
A miss is taken in cycle ``n = A + S + 8`` when that cycle has no hit, or in the last cycle of a sector that ends while it still searches, unless a rise aborts a replay in that cycle.
With ``S`` = 0 the window is empty and the miss comes at ``n = A + 8``.
``n`` is counted on 11 bits modulo 2048, and the register file keeps ``A + S`` within ``WINDOW_LIMIT`` (2000), so the window never wraps.

The window's first hit already covers samples ``A - 31`` to ``A`` of the sector.
With ``acq_len`` of at least 31 every position therefore holds a sample of the sector itself.
With less, the oldest positions hold values taken before the sector started, as the rule above defines.
A mark whose last sample is one of the last 9 samples of a sector is never found, because its hit would come after the sector.

Data flags
^^^^^^^^^^

A detection in cycle ``h`` makes the sample of cycle ``h - 8``, right after the mark, the first data sample of its sector.
A replay of a wrapped capture has no search, and its first data sample is its first sample (``r0``).
The data samples of a sector run from its first data sample to its last sample.
The flags refer to the ACS word of the bit, ten cycles after the sample:

.. code-block:: text

   data_flag[t]  = 1 when the sample of cycle t - 10 is a data sample
   first_flag[t] = 1 when the sample of cycle t - 10 is the first data sample of its sector

So the first data bit of a found sector is flagged in cycle ``h + 2``.
Samples from before a reset are never data samples.

The unit carries ``run`` and ``restart`` of each sample through nine registers and marks the detection one cycle late, so the flag registers load from the state of the sample nine cycles old.
A sector's ``restart`` clears the detection of the sector before, which keeps sectors apart in the flags when only one cycle separates them.
A model needs only the rule above.

Capture
^^^^^^^

A live sector captures its samples from ``n = 0`` until its last sample or until the miss, whichever comes first (the sample of the miss cycle is the last one captured).
A replay never captures.
A miss therefore stops the capture at most ``A + S + 9`` samples (2009 at the limit) after the rise, so the preamble and mark of a failed sector stay in the buffer.

Each reader fills words of four consecutive samples.
The write pointer ``w`` (9 bits) counts words and runs on across sectors.
At ``n = 0`` the unit latches ``w`` as the start word, and word ``k`` of the capture, which holds samples ``4k`` to ``4k + 3``, goes to word ``(start + k) mod 512``.

.. list-table::
   :header-rows: 1

   * - word bits
     - content
   * - ``[7j+6:7j]``, ``j`` = 0 to 3
     - sample of slot ``j``, as on ``sample_q``
   * - ``[28+j]``
     - 1 when slot ``j`` holds a captured sample

Reader ``r`` keeps word ``w`` in ``bank(2r + w mod 2)`` at address ``floor(w / 2)``, so both readers write in the same cycle.
The last word of a capture may be partial, and its unused slots keep older samples with their gate bits at 0.
A word is written in the cycle after its last slot is filled, and the macro takes it at the next edge.

The unit counts the words written since the start, up to 512.
The capture has wrapped when a word is written while the count is already 512, which is the 513th word overwriting the start.
``capture_wrapped`` is 1 from the cycle after the last sample of the 513th word, ``c0 + 2049`` at the earliest, and is cleared in cycle ``c0 + 1`` of every live sector.

Replay
^^^^^^

A replay request comes from ``replay_cmd``, or from the miss of a live sector while ``miss_replay_en`` is 1.
``replay_cmd`` is taken only while no replay runs, no replay starts in that cycle and a live sector has started since the reset.
A miss in the same cycle as a rise requests nothing.
A request waits (``pending``) until the replay starts, and a rise drops it because the new sector overwrites the capture.
A command taken in the cycle of a rise waits for the new sector.
A miss during a replay never requests another one.

The replay starts in cycle ``p`` when a request is pending, no replay runs and ``E[p]``, ``gate[p]`` and the live sector are all 0.
The first replay sample is in ``replay_sample[p+4]`` and reaches ``sample_q`` in cycle ``r0 = p + 5``.
An unwrapped capture plays from its start word for as many words as were written.
A wrapped capture plays all 512 words from the oldest, which is the word at the write pointer.
The stream runs at one sample per cycle and stops before the first slot whose gate bit is 0, or after the last word.
Its length ``L`` is the number of captured samples for an unwrapped capture, and ``2044 + k`` for a wrapped one, where ``k`` is the number of samples in the newest word.
``replay_sample`` is 0 in every cycle that carries no replay sample.

A replay of an unwrapped capture is a sector like a live one, with ``restart``, acquisition, search, capture stopped and data flags after the mark.
A replay of a wrapped capture has neither restart nor acquisition nor search.
Its timing loop and equalizer go on from the state left at the end of the live sector, and every bit is a data bit.

The replay is running from cycle ``p + 1`` to cycle ``p + L + 3``.
A replay can follow another only after a new request.

Abort
^^^^^

A rise in cycle ``x`` while a replay runs, or while its last sample is still in ``replay_sample``, aborts it at once.
The replay takes no further sample, ``mode.replay`` and ``mode.run`` are 0 in cycle ``x + 1``, and cycle ``x`` counts neither a detection nor a miss.
The live sector then starts in cycle ``x + 2`` as for any rise.
Data flags already due for the replay's samples up to cycle ``x`` still come out.

Servo gate
^^^^^^^^^^

The servo gate masks the read gate, and every rule above uses the effective gate alone.
A servo gate during a live sector ends it, and a read gate that is still high when the servo gate falls makes a rise, so a new sector starts and needs its own mark.
The table gives the block's behaviour for each combination, with the loop responses as the front end and equalizer sections specify them for the mode fields.

.. list-table::
   :header-rows: 1

   * - read gate
     - servo gate
     - replay
     - mode
     - gain, offset
     - timing loop
     - LMS
     - capture
     - data flags
   * - low
     - any
     - none
     - idle (``run`` = 0)
     - hold
     - hold
     - hold
     - off
     - none for new samples
   * - high, started
     - low
     - none
     - live sector
     - run
     - restart, then run
     - runs while tracking with ``adapt_en``
     - on until a miss
     - after the mark
   * - high, not started
     - low
     - none
     - idle (gate high before ``configured``, or no rise since)
     - hold
     - hold
     - hold
     - off
     - none
   * - high
     - high
     - none
     - idle, the live sector (if any) ended
     - hold
     - hold
     - hold
     - off
     - none for new samples
   * - low, or high with servo high
     - any
     - running
     - replay
     - hold
     - unwrapped: restart, then run; wrapped: run
     - runs while tracking with ``adapt_en``
     - off
     - unwrapped: after the mark; wrapped: all
   * - rises, or stays high while servo falls
     - low after the change
     - running
     - abort, then live sector
     - as for a live sector
     - restart
     - as for a live sector
     - new capture
     - replay's flags up to the abort, then the live rules

A pending replay waits through a servo gate with the read gate low, and starts during it.
The servo gate never starts or aborts a replay by itself.

Transfer permission
^^^^^^^^^^^^^^^^^^^

``cfg_ok[n+1]`` is 1 when, in cycle ``n``, ``E`` and ``gate`` are 0, ``mode.run`` was 0 in cycles ``n - 9`` to ``n``, ``replay_sample`` carries no replay sample, ``data_flag`` and ``sova_busy`` are 0, and in cycle ``n + 1`` no replay request is pending and no replay runs.

A transfer that lands at the edge after a cycle with ``cfg_ok`` high cannot meet a starting sector, because that sector would need ``gate`` high in the cycle of ``cfg_ok``.
The samples still on their way to the detector and the data flag of the cycle are covered by the unit, because ``sova_busy`` only rises in the cycle after a data flag.
A sector therefore runs on the configuration it started with.

Status
^^^^^^

.. list-table::
   :header-rows: 1

   * - output
     - next value
   * - ``dec_sync_found``
     - 1 from the cycle after the detection until the last cycle of that sector's ``run``
   * - ``sync_found``
     - set in the cycle after a detection, 0 from cycle ``n = 0`` of every live sector and unwrapped replay
   * - ``sync_missed``
     - set in the cycle after a miss, cleared in the cycle after ``clear_sticky`` (a miss in the ``clear_sticky`` cycle leaves it set)
   * - ``sector_count``
     - plus 1 in the cycle after each detection, live or replay
   * - ``miss_count``
     - plus 1 in the cycle after each miss, live or replay
   * - ``replay_busy``
     - 1 while a request is pending or a replay runs
   * - ``capture_wrapped``
     - the wrap of the last live capture

A replay of a wrapped capture leaves ``sync_found`` as it was and keeps ``dec_sync_found`` low, since it searches for nothing.

Reset of the sector unit
^^^^^^^^^^^^^^^^^^^^^^^^

``rst`` returns the unit to idle, drops any request or replay and forgets the capture.
It sets ``read_gate_q`` and ``gate`` to 1 and every other register to 0, so the unit leaves the reset as if the effective gate had been high, and no transfer lands while a gate held through the reset stays high.
A sector cut by the reset counts neither a detection nor a miss.
The macros keep their words, and the access of a cycle with ``rst`` set still follows the control registers of that cycle.
No output depends on a word from before a reset, because a replay reads only words of the capture of the latest live sector.

Spacing of sectors
^^^^^^^^^^^^^^^^^^

The flag queue of ``rdch_sova`` holds eight changes, so the flags are exact when the first data bits of sector k and sector k + 2 are at least 389 cycles apart.
The unit does not hold sectors apart.
The smallest spacing it produces is about ``A + 11`` cycles, for a short live sector followed by another after a one-cycle gap, or for a replay that found its mark just before a rise aborted it.
One such abort fits in the queue, while chained aborts or several very short sectors do not.

Implementation
^^^^^^^^^^^^^^

The correlator takes most of the unit.
Each position's term is the sum selected or inverted bitwise, and the count of -1 positions in each group is added once to complete the negation.
The unit has twelve clock gates (correlator, four capture slots, capture pointers, read pointers, macro address, playback word, sector counter, both status counters), each enabled by ``rst`` or its load condition.

Trial synthesis with Yosys and the LVT SS libraries gives 3,915 cells, of which 652 are flip-flops and 2,767 are in the correlator, against 3,500 in the plan.
OpenSTA on that netlist at 1.0 GHz, without wires or buffering and with the unbuffered reset net left out, shows a worst stage of about 780 ps.
This is the read pointer load behind the replay start, and the correlator's group sums come next.
These figures are estimates until the block is placed.

Verification
^^^^^^^^^^^^

``tests/unit/sector/run.sh`` writes about 225,000 cycles of vectors from the model into the build folder, builds the testbench with Verilator and compares every output in every cycle.
A stand-in for both front ends closes the loop.
It selects ``replay_sample`` like the front end, and its ``z`` is twice the sample five cycles old, with noise.
The vectors cover reset, a gate before and during the first configuration, detections and misses, a live sector that misses and its replay that finds the mark, a wrapped capture and its replay, aborts, the servo gate, commands during sectors and replays, gates of one to nine cycles with one-cycle gaps, marks on both edges of the window, a mark exactly at the threshold, rises in the last cycle of a sector, resets in mid-sector and mid-replay, and random traffic.
The script stops if the scenario fails to reach any of these events.
The testbench uses a behavioural model of the macro with plain writes and an unknown output after a cycle without ``ce_in``.
