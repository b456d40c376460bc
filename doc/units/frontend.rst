Front end
~~~~~~~~~

Each reader has its own ``rdch_frontend``.
It registers the port sample, keeps the last eight samples in a window, and interpolates one output ``z`` per cycle at a fractional delay set by its phase register.
The phase is recovered by a Mueller-Muller timing-error detector that compares the reader's own partial sum ``p_own`` with the levels expected from the detector's early decisions, followed by a proportional-integral loop filter.
Two sign-driven loops set the gain and offset codes of the reader's analog front end.
The window, the interpolator and ``z`` run every cycle.
The timing loop and the two code loops update only in the sector states given below.

The unit is built from ``rdch_frontend`` (window and detector alignment), ``rdch_frontend_interp`` with the generated ``rdch_frontend_coef_table``, ``rdch_frontend_timing`` and ``rdch_frontend_level`` with ``rdch_frontend_level_step``.
Its model is ``Frontend`` in ``model/frontend.py``.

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
     - uses ``g0``, ``g1``, ``kp_acq``, ``ki_acq``, ``kp_trk``, ``ki_trk``, ``gain_ref``, ``gain_shift``, ``offset_shift``
   * - ``mode``
     - in
     - ``mode_t``
     - uses ``run``, ``acq``, ``restart``, ``replay``
   * - ``afe_sample``
     - in
     - 7
     - port sample, two's complement
   * - ``replay_sample``
     - in
     - 7
     - sample from the sample buffer, two's complement
   * - ``p_own``
     - in
     - 9
     - this reader's partial sum, signed, a register of the equalizer
   * - ``early_bit``
     - in
     - 1
     - early decision, a register of the ACS
   * - ``early_next``
     - in
     - 1
     - the next cycle's ``early_bit``, unregistered from the ACS's best-state stage
   * - ``clear_sticky``
     - in
     - 1
     - one-cycle pulse that clears ``lock_lost``
   * - ``z``
     - out
     - 8
     - interpolator output register, signed, half a sample LSB
   * - ``sample_q``
     - out
     - 7
     - input register (window position 0)
   * - ``afe_gain``, ``afe_offset``
     - out
     - 6 each
     - code registers, unsigned, 32 nominal
   * - ``lock_lost``
     - out
     - 1
     - sticky loss of lock
   * - ``window_offset``, ``phase``
     - out
     - 2, 5
     - fields of the phase register

Every output is a register output.
The model takes samples and ``p_own`` as signed integers and also accepts their unsigned two's-complement encodings.

Notation
^^^^^^^^

``x[n]`` is the value that register or input ``x`` holds in cycle ``n``, and the clock edge at the end of cycle ``n`` loads ``x[n+1]``.
``a(b) = 2b - 1`` maps a bit to a level.
``sat_w(v)`` clamps ``v`` to the ``w``-bit two's-complement range, and ``clamp(v, lo, hi)`` clamps to ``[lo, hi]``.
``sign(v)`` is -1, 0 or +1.
Every division below is a floor division, so ``floor((v + 2^(k-1)) / 2^k)`` is the round-half-up of ``v / 2^k``.
When ``rst`` is 1 in cycle ``n``, every register takes its reset value in cycle ``n+1`` and nothing else happens.

Window and interpolator
^^^^^^^^^^^^^^^^^^^^^^^

Window position 0 is the input register, and positions 1 to 7 are a shift register behind it.

.. code-block:: text

   w0[n+1]  = replay[n] ? replay_sample[n] : afe_sample[n]        (sample_q)
   wk[n+1]  = w(k-1)[n]                                           k = 1 .. 7
   prodk[n+1] = w(o+k)[n] * C[p][k]                               k = 0 .. 5
   z[n+1]   = sat_8(floor((prod0[n] + ... + prod5[n] + 16) / 32))

Here ``o = window_offset[n]`` and ``p = phase[n]``, so the coefficient table and the offset select sit in the products stage.
``z`` is in units of half a sample LSB.
It estimates the signal ``o + 2 + p/32`` samples behind window position 0, between positions ``o + 2`` and ``o + 3``.

The coefficients are Lagrange interpolation on the six nodes 0 to 5, evaluated at ``2 + p/32`` and scaled by 64:

.. code-block:: text

   C[p][k] = floor(64 * Lk(2 + p/32) + 1/2),   Lk(x) = product over j != k of (x - j) / (k - j)

They are computed exactly with rationals.
Phase 0 gives (0, 0, 64, 0, 0, 0) and phase 16 gives (1, -6, 38, 38, -6, 1), with tap 0 first.
Over the table, tap 0 and tap 5 take values 0 and 1, taps 1 and 4 lie in -6 to 0, and taps 2 and 3 lie in 0 to 64.
The product registers are therefore 7, 10, 13, 13, 10 and 7 bits wide, the sum lies in -5748 to 5682 and fits 14 bits, and only the final shift drops bits.

Detector alignment
^^^^^^^^^^^^^^^^^^

The early decision for ``p_own[n]`` is ``early_bit[n+3]``.
We write ``p_n = p_own[n]``, ``a_n = a(early_bit[n+3])`` and ``t_n = g0 a_n + g1 a_(n-1)`` for the expected detector input, so each reader's expected partial sum is ``t_n / 2``.
The unit delays ``p_own`` and precomputes every term that does not need the newest decision.
The registers below run every cycle, whatever the mode.

.. list-table::
   :header-rows: 1

   * - register
     - width
     - next value
   * - ``p_delay1``, ``p_delay2``
     - 9
     - ``p_own``, ``p_delay1``
   * - ``early_prev``
     - 1
     - ``early_bit``
   * - ``g0_product``, ``g1_product``
     - 17
     - ``g0 * p_delay1``, ``g1 * p_delay1``
   * - ``g0_product_prev``, ``g1_product_prev``
     - 17
     - ``g0_product``, ``g1_product``
   * - ``newest_product``
     - 18
     - ``a(early_next) * g0_product_prev``
   * - ``partial``
     - 18
     - ``a(early_bit) * (g1_product_prev - g0_product) - a(early_prev) * g1_product``
   * - ``level_sign[h]``, ``deviation_sign[h]``, ``h`` = 0, 1
     - 2 x 2
     - ``sign(L)`` and ``sign(2 * p_delay2 - L)`` with ``L = g0 * a(h) + g1 * a(early_bit)``

All of them reset to 0, and a sign register at 0 means a sign of 0.
In cycle ``n+3`` this gives the timing error and the decision-directed error of ``p_n``:

.. code-block:: text

   e = partial + newest_product  =  p_(n-1) t_n - p_n t_(n-1)
   level_sign[early_bit] = sign(t_n),   deviation_sign[early_bit] = sign(2 p_n - t_n)

``e`` is exact in 18 bits, because ``|e|`` is at most 130,944.
``e`` is negative when the phase register lies above its lock point, so the loop adds it with a positive gain.

Timing loop
^^^^^^^^^^^

The phase register ``phase_acc`` is an unsigned 25-bit number in units of ``2^-18`` of a phase step (1/32 sample).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 24:23
     - ``window_offset``, 0 to 2
   * - 22:18
     - ``phase``
   * - 17:0
     - fraction

Its range is 0 to ``PHASE_MAX = 96 * 2^18 - 1``.
Because the phase sits directly below the offset, a phase wrap moves the window offset by one.
``PHASE_START = 48 * 2^18`` is offset 1, phase 16, fraction 0, the centre of the window.

The loop filter gains are powers of two.
With ``kp, ki = (kp_acq, ki_acq)`` when ``acq[n]`` is 1 and ``(kp_trk, ki_trk)`` otherwise, the loop registers are loaded as follows:

.. code-block:: text

   proportional[n+1] = sat_26(e * 2^(15 - kp))
   increment[n+1]    = sat_27(e * 2^(15 - ki))
   integrator[n+1]   = sat_26(integrator[n] + increment[n])
   total             = phase_acc[n] + proportional[n] + floor((integrator[n] + 2048) / 4096)
   phase_acc[n+1]    = clamp(total, 0, PHASE_MAX)

The proportional gain is ``2^(-3 - kp)`` phase steps per unit of ``e``.
The integrator LSB is ``2^-30`` of a phase step, so ``ki`` gives ``2^(-15 - ki)`` phase steps per cycle for each unit of ``e``, and the integrator holds a frequency error of up to ``2^-5`` phase steps per cycle (about 977 ppm).
An error reaches ``phase_acc`` one edge after ``proportional`` is loaded, and its integral part one edge later.
Saturation of ``proportional`` and ``increment`` changes no port, since any clamped value already drives ``total`` or the integrator past its own limit.

The four loop registers load only when ``rst``, ``restart`` or ``run`` is 1, through a clock gate.

* ``restart[n]`` = 1 loads ``proportional``, ``increment`` and ``integrator`` with 0 and ``phase_acc`` with ``PHASE_START``, whatever ``run`` is.
  ``rst`` loads them as ``restart`` does, so PHASE reads 0x00300030 after a clk reset.
* Otherwise ``run[n]`` = 1 applies the equations above.
* With ``run[n]`` = 0 the four registers hold.

``lock_lost`` is set when ``total`` is below 0 or above ``PHASE_MAX`` in a cycle with ``run`` = 1 and ``restart`` = 0.
Landing exactly on 0 or ``PHASE_MAX`` does not set it.

.. code-block:: text

   lock_lost[n+1] = (lock_lost[n] and not clear_sticky[n]) or saturated[n]

A saturation in the cycle of ``clear_sticky`` leaves the bit set.
``restart`` does not clear it.

Gain and offset loops
^^^^^^^^^^^^^^^^^^^^^

Each code is the top 6 bits of a 22-bit unsigned integrator (``afe_gain = gain_acc[21:16]``, ``afe_offset = offset_acc[21:16]``).
Both integrators reset to ``32 * 2^16`` and ``restart`` leaves them alone.
They load only when ``run`` is 1 and ``replay`` is 0, through a clock gate, so they hold during a replay, while idle and while the servo gate holds the sector off.

``magnitude_prev[n+1] = |z[n]|`` (8 bits, reset 0) runs every cycle.
The directions are taken as follows:

.. list-table::
   :header-rows: 1

   * - mode
     - offset direction ``d_off``
     - gain direction ``d_gain``
   * - ``acq`` = 1
     - ``sign(z[n])``
     - ``sign(max(|z[n]|, magnitude_prev[n]) - gain_ref)``
   * - ``acq`` = 0
     - ``deviation_sign[early_bit[n]]``
     - ``level_sign[early_bit[n]] * deviation_sign[early_bit[n]]``

.. code-block:: text

   gain_acc[n+1]   = clamp(gain_acc[n] - d_gain * 2^gain_shift, 0, 2^22 - 1)
   offset_acc[n+1] = clamp(offset_acc[n] - d_off * 2^offset_shift, 0, 2^22 - 1)

In acquisition the loops are zero-forcing on ``z``.
The preamble has zero mean, so ``z`` itself is the offset error.
The gain error compares the larger magnitude of two consecutive ``z`` with ``gain_ref``.
On a preamble of period four whose second half is the negative of the first, every pair of consecutive magnitudes has the same larger value, so the loop has one equilibrium at any sampling phase and ``gain_ref`` is the preamble's peak ``|z|``.
A single ``|z|`` would have no unique equilibrium there, because half the samples lie above any reference between the two levels and half below it.
In tracking the loops are decision-directed on ``p_n`` against ``t_n / 2``, aligned as for the timing error, and the gain error is zero when ``t_n`` is 0.

Cycle relations
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - output
     - depends on
   * - ``sample_q[n+1]``
     - ``afe_sample[n]`` or ``replay_sample[n]``
   * - ``z[n+2]``
     - window positions ``o+k`` of cycle ``n`` (the port samples of cycles ``n-1-o-k``), ``o`` and ``p`` of cycle ``n``
   * - ``afe_gain[n+1]``, ``afe_offset[n+1]``
     - ``z[n]`` and ``z[n-1]`` in acquisition, ``p_own[n-3]``, ``early_bit[n-1]``, ``early_bit[n]`` in tracking
   * - ``phase_acc[n+2]``
     - ``p_own[n-3]``, ``p_own[n-4]``, ``early_bit[n-2 .. n]`` through ``proportional[n+1]``
   * - ``lock_lost[n+1]``
     - ``phase_acc[n]``, ``proportional[n]``, ``integrator[n]``, ``clear_sticky[n]``

A port sample loaded into ``sample_q`` by edge 1 reaches window position ``o + 2`` after ``o + 2`` more edges, enters the products at the next edge and ``z`` at the one after.
With the equalizer's three registers to ``p_own``, the branch metrics, the ACS and the early decision, the timing error register (``proportional``) loads at the next edge and ``phase_acc`` one edge later.
The count is 13, 14 and 15 edges for offsets 0, 1 and 2, as ``LOOP_EDGES_*`` state.

Analog front end
^^^^^^^^^^^^^^^^

The model and every testbench use one response for the converter and its codes.
The sample at the port in cycle ``k`` is

.. code-block:: text

   s_k = sat_7(floor((x_k * (32 + g) + 512 * (o - 32) + 512) / 1024))

where ``x_k`` is the analog value in 1/16 LSB (a signed integer) and ``g`` and ``o`` are ``afe_gain`` and ``afe_offset`` at the ports in cycle ``k - 4``.
A higher gain code gives larger samples, and each offset code step shifts samples up by half an LSB.
The model provides it as ``afe_response`` and ``AnalogFrontEnd``.

Loop settings and settling
^^^^^^^^^^^^^^^^^^^^^^^^^^

The settings below were used with the model in a closed loop (``tests/unit/frontend/settling.py``).
The channel has an error-function transition response with PW50 of 2.0 bits, a gain error of 15%, an offset of 3 LSB and noise of 0.5 LSB rms.
A fixed 10-tap least-squares equalizer to ``g0 = g1 = 40`` and a two-state Viterbi with best-state decisions stand in for the equalizer and the detector, with the same register delays, and the second reader is taken as identical.
Acquisition runs on a 1,000-bit preamble of period four.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``kp_acq``, ``ki_acq``
     - 9, 4
   * - ``kp_trk``, ``ki_trk``
     - 11, 9
   * - ``gain_shift``, ``offset_shift``
     - 10, 10
   * - ``gain_ref``
     - 32

.. list-table::
   :header-rows: 1

   * - case
     - phase settled (cycles)
     - codes settled (cycles)
     - result
   * - start 0.4 sample off, +30 ppm
     - 38
     - 1405 gain, 577 offset
     - locked
   * - start -0.4 sample off, -30 ppm
     - 45
     - 1491 gain, 565 offset
     - locked one sample over, during acquisition
   * - step of +0.4 sample in tracking, -30 ppm
     - 315
     - 619 gain, 569 offset
     - locked
   * - step of -0.4 sample in tracking, +30 ppm
     - 1285
     - 623 gain, 544 offset
     - slipped one sample

The phase settles to within 2 phase steps of its final value, with a static bias of about 0.5 step and a jitter of 0.3 step rms in tracking.
A code is settled when its 256-cycle average stays within one code of its final value.
The gain code ends near 25 against 23.65 for the channel alone, because the tracking loop follows the gain of the equalizer as well.

Limits
^^^^^^

In the stand-in detector the early decisions fail once the phase register lies more than about 0.3 sample above its lock point, while they hold down to about 0.6 sample below it.
The detector's error then changes sign, so the loop captures only that range and a 0.4-sample step in the weak direction slips one sample.
The same holds in acquisition, where a slip costs nothing but moves the settled phase up to about 0.65 sample from the centre.
With 30 ppm over 40,000 cycles, 1.2 samples of drift are then added to that start, and the window's 1.5 samples either side of the centre can run out.
The model run with a start of -0.4 sample and +30 ppm sets ``lock_lost`` at cycle 29,506, while runs started at the centre keep lock for 40,000 cycles at either sign of 30 ppm and lose it at cycle 37,182 at 40 ppm.
