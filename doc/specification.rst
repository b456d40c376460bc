rdch specification
==================

rdch is the detection front end of a two-reader (TDMR) hard-disk read channel.
Each cycle it takes one 7-bit sample from each reader, recovers gain, offset and timing on each reader, combines both readers in one adaptive equalizer, and runs an 8-state noise-predictive soft-output detector.
It hands one hard decision with a 6-bit sign-magnitude reliability per cycle to the LDPC decoder, at a fixed latency.
The main clock ``clk`` runs at 1.0 GHz and the register file at ``pclk`` (250 MHz, asynchronous).
The block is one flat level on ASAP7.

The Python model in ``model/`` is bit-exact with the RTL at every port in every cycle.
Where this document and the model disagree, the model is wrong.

Data flow
---------

.. code-block:: text

   afe_sample0 -> frontend 0 -z0-+                                        +-> sova -> dec_*
                                  +-> equalizer -p0,p1-> npbm -bm-> acs --+
   afe_sample1 -> frontend 1 -z1-+      (LMS)                             +-> early decision
                     ^  ^                                                      |
                     |  +------------ phase, gain, offset updates <------------+
   sample buffer: capture and replay at the front-end input
   sector: gates, sync search, replay, mode and data flags
   apb_regs (pclk) <-> cdc <-> configuration and status (clk)

Every signal between units is a register of the unit that drives it, so the model steps each unit from the registered outputs of the others.
Within a cycle, a unit uses the mode record (see `Sector control`_) as it stands in that cycle, with no alignment of its own.

Number formats
--------------

Every stage that drops bits rounds half up, that is ``floor((v + 2^(k-1)) / 2^k)`` for a shift of ``k``, and then saturates to its width.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - format
   * - sample ``s``
     - 7
     - two's complement, one LSB of the converter
   * - interpolator coefficient
     - 8
     - signed, 64 is 1.0
   * - interpolator output ``z``
     - 8
     - signed, half an LSB of ``s``; ``z = sat8(round(sum / 32))``
   * - equalizer coefficient (used)
     - 10
     - signed, 256 is 1.0; the upper 10 bits of a 16-bit store
   * - partial sum ``p_r``
     - 9
     - signed, units of ``z``; ``p = sat9(round(acc / 256))``
   * - detector input ``y = p0 + p1``
     - 10
     - signed, exact
   * - target taps ``g0``, ``g1``
     - 8
     - signed, units of ``y``
   * - predictor taps
     - 6
     - signed, 32 is 1.0
   * - branch metric
     - 6
     - unsigned, units of ``y``
   * - path metric
     - 10
     - unsigned, modulo 1024
   * - metric difference
     - 7
     - unsigned, saturated at 127
   * - backward-pass cost
     - 8
     - unsigned, saturated at 255
   * - reliability
     - 5
     - magnitude, saturated at 31; ``dec_rel[5]`` equals ``dec_bit``
   * - gain and offset codes
     - 6
     - unsigned, 32 is nominal

Bits and levels
---------------

A bit ``b`` maps to the level ``a = 2b - 1``.
The target is ``t(b_n, b_n-1) = g0 a_n + g1 a_n-1``.
The trellis state after bit ``n`` is ``s = 4 b_n + 2 b_n-1 + b_n-2``.
The two predecessors of ``s`` are ``((2s) mod 8) + d`` for ``d`` in {0, 1}, so ``d`` is the oldest bit ``b_n-3``.
Branch ``j = 2s + d`` carries the four bits ``b_n .. b_n-3``.

The bit decided at ACS step ``n`` is the one whose main response lies in the interpolator output of cycle ``n - 3``.
That follows from the main tap at index 2 and the three registers between ``z`` and the partial sums.

Units
-----

.. include:: units/frontend.rst
.. include:: units/equalizer.rst
.. include:: units/detector.rst
.. include:: units/sova.rst
.. include:: units/sector.rst
.. include:: units/registers.rst

Timing loop
-----------

We count edges from the edge that loads a sample into the input register (edge 1) to the edge that loads the phase register with a value that depends on it.
The count runs along the interpolator's centre tap, which is window position ``offset + 2``, and along the equalizer's main tap.

.. list-table::
   :header-rows: 1

   * - step
     - edges at the oldest offset
   * - input register (window position 0)
     - 1
   * - window positions 1 to 4
     - 4
   * - interpolator products, coefficients read from the phase register
     - 1
   * - interpolator sum, round and saturate (``z``)
     - 1
   * - equalizer main tap through the chain to the partial-sum register
     - 3
   * - ``y`` and branch metrics
     - 1
   * - add, compare, select
     - 1
   * - best state and early decision
     - 1
   * - timing-error detector and loop filter
     - 1
   * - phase register
     - 1
   * - total
     - 15

At the middle offset the count is 14 and at the newest 13.
The constants ``LOOP_EDGES_*`` in ``rdch_pkg`` and in the model hold these values, and the latency report reads them from the netlist.

Clock relation and window depth
-------------------------------

The front end's synthesizer locks ``clk`` to the data rate, so the timing loop corrects phase and a residual frequency error.
We take that error as at most 20 ppm and the longest read gate as 40,000 cycles.
The delay that the loop must follow then drifts by at most 0.8 sample in a sector.
The window gives a delay range of three samples (three offsets of 32 phases), and each start puts the phase at its centre (offset 1, phase 16), so 1.5 samples fit either way.
Acquisition can end up to 0.65 sample off the centre, because the early decisions pull the phase unevenly (see the front end), which leaves 0.85 sample for the drift.
A drift beyond the window saturates the phase and sets the sticky loss-of-lock bit of that reader.
The front-end model keeps lock over 40,000 cycles at 30 ppm from a start at the centre, and sets the bit at 40 ppm.

Floorplan and clocking
----------------------

The die is a 1.6:1 rectangle whose core held the cells and macros of the RTL freeze at 53% utilization; the floorplan keeps that outline (179.28 x 112.86 um).
Reader 0's two sample banks sit in the north-west corner and reader 1's in the south-west, with their pins facing east, and the ``afe_`` pins lie between them on the west edge.
The front ends sit east of the banks, then the equalizer across the full height, then branch metrics and ACS.
The three traceback banks form a column at the east edge with their pins facing west, next to the ``dec_`` pins.
The register file sits at the north centre under the ``apb_`` and ``fmt_`` pins, and the scan pins are on the south edge.
Signals route on M2 to M7, with M1 used only inside the cells and every third M7 track left to the SoC, and M8 and M9 carry power.
The clock tree starts at the north-centre ``clk`` pin, with the SRAM clock pins on the register tree.
The implementation notes give the derivation, the grid and the flow.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - size
     - value
     - derivation
   * - sample buffer
     - 2,048 cycles of both readers
     - four 256x32 banks, two per reader, four 7-bit samples and their four gate bits per word: 2 x 256 x 4 = 2,048 cycles
   * - search window
     - ``acq_len + search_len`` at most 2,000
     - the miss is taken at most 9 cycles after the window closes, so the preamble and mark of a failed sector stay inside the 2,048 captured cycles
   * - traceback store
     - 384 words of 64 bits
     - three 128x64 banks rotating by step; a pass of 2L = 256 steps starts every L = 128 cycles and reads its oldest word one cycle before it is overwritten
   * - backward pass
     - L = 128
     - the first L steps warm up, so a bit is decided from at least 128 later steps, about 40 times the trellis memory
   * - path metrics
     - 10 bits
     - branch metrics are at most 63 and any state is reached from any other in 3 steps, so the spread is at most 189 and the compared sums differ by at most 252, below 512
   * - detector latency
     - 401 cycles, sample port to decision port
     - 10 cycles to the ACS word, 390 through the backward pass and its output buffer, 1 for the input register
   * - timing window
     - 3 samples
     - 0.85 sample for 20 ppm over 40,000 cycles, with acquisition up to 0.65 sample off the centre
   * - equalizer
     - ``EQ_TAPS`` = 8 per reader
     - the first synthesis at 10 taps counted about 60,300 cells without buffers and ties against the requirements' 48,000, so the smallest accepted size comes nearest
   * - planned size
     - about 54,100 cells without buffers and ties
     - the requirements' 48,000 is an estimate, and the syntheses of runs ``eq_taps`` and ``signoff-5`` put the branch metrics and the front ends over their shares at the smallest accepted ``EQ_TAPS``, with the function unchanged

Resets
------

Every register has a synchronous reset.
``rst_n`` and ``presetn`` each pass a three-flop reset synchronizer in their own domain.
A reset acts at the fourth edge of the domain's clock that samples the pin low, and the domain runs again from the fourth edge that samples it high.
Each pin must stay low for at least two cycles of its own clock.
A clock gate's enable includes its domain's synchronized reset, so that gated banks see edges during reset.
The effects of a reset of one domain alone are given in the interface specification.

Scan and clock gating
---------------------

Every register bank with an enable of more than a few bits has its clock gated through ``rdch_clock_gate``, whose test enable is ``scan_en``.
Sixteen scan chains are stitched after synthesis, none crossing a clock domain.
Shift runs at 100 MHz on both clocks in mode ``shift``.
