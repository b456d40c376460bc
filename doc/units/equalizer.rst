Equalizer
~~~~~~~~~

``rdch_equalizer`` filters each reader's interpolator output ``z_r`` with its own transposed FIR chain of ``EQ_TAPS`` taps (8 to 14, planned at 10) and registers one partial sum ``p_r`` per reader.
The detector input is ``y = p0 + p1``, which is formed in the branch-metric stage, so each reader's timing loop can also use its own partial sum.
Sign-sign LMS adapts one coefficient per cycle against the target response of the early decisions.
Taps 2 and 3 of each reader are never adapted.
Tap 2 is the main tap, and holding tap 3 as well stops the LMS from building a fractional delay against the timing loop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - source or use
   * - ``clk``, ``rst``
     - in
     - 1
     - main clock, synchronous reset from the clk reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``cfg``
     - in
     - ``cfg_t``
     - uses ``adapt_en``, ``lms_shift``, ``g0``, ``g1``
   * - ``mode``
     - in
     - ``mode_t``
     - uses ``run``, ``acq``, ``restart``
   * - ``cfg_coef[r][k]``
     - in
     - 2 x ``EQ_TAPS`` x 10
     - programmed coefficients, signed, 256 is 1.0
   * - ``z0``, ``z1``
     - in
     - 8
     - interpolator output registers, signed
   * - ``early_bit``
     - in
     - 1
     - early decision register of ``rdch_acs``
   * - ``p0``, ``p1``
     - out
     - 9
     - partial-sum registers, signed, units of ``z``
   * - ``coef_now[r][k]``
     - out
     - 2 x ``EQ_TAPS`` x 10
     - coefficients in use, signed, for the status snapshot

Filter
^^^^^^

Each coefficient has a 16-bit signed store ``s[r][k]``, and the filter uses its upper 10 bits, ``c[r][k] = floor(s[r][k] / 64)``.
These are the values on ``coef_now``.
In cycle ``m`` the chain of reader ``r`` forms the products ``x[r][k](m) = c[r][k](m) * z_r(m)`` and updates its registers as follows.

::

   a[N-1] <= x[N-1]
   a[k]   <= a[k+1] + x[k]                          for k = 1 .. N-2
   p_r    <= sat9(floor((a[1] + x[0] + 128) / 256))

Here ``N`` is ``EQ_TAPS``.
Every chain register has a multiply and an add in front of it, and the chain keeps full precision, so the only rounding is in the partial sum.
The sample of cycle ``m`` reaches ``p_r`` through tap ``k`` after ``k + 1`` edges, which gives the following relation for the value of ``p_r`` in cycle ``n``.

::

   p_r(n) = sat9(floor((sum over k of x[r][k](n-1-k) + 128) / 256))

A product counts only if it was formed after the last cycle with ``rst`` asserted.
A reset clears every chain register and both partial sums.
The main tap therefore reaches ``p_r`` in three edges, as the timing loop counts it.

Register ``a[k]`` holds the sum of ``N - k`` products of at most 2^16 in magnitude, so it is ``18 + ceil(log2(N - k))`` bits wide and never overflows.
The rounding constant 128 is added at ``a[N-1]`` and carried down the chain, and the chain registers reset to it.
That is an implementation choice that does not change any result.

Coefficients
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - condition in cycle ``m``
     - store update at the end of ``m``
   * - ``rst``
     - every store is 0, the rotation pointer is 0
   * - ``mode.restart``
     - every store loads ``cfg_coef[r][k] * 64``, the pointer is 0
   * - ``mode.run & !mode.acq & cfg.adapt_en``
     - the store at the pointer takes one LMS step, the pointer advances
   * - otherwise
     - no change

The conditions are listed in priority order.
Taps 2 and 3 only ever load ``cfg_coef * 64``, so their stores keep just the upper 10 bits.

The rotation covers the ``2 (N - 2)`` adapted taps, reader 0 first and each reader in tap order, skipping taps 2 and 3.
Entry ``i`` is reader ``i div (N - 2)``, and its position ``q = i mod (N - 2)`` is tap ``q`` for ``q < 2`` and tap ``q + 2`` otherwise.
At ``EQ_TAPS = 10`` this is taps 0, 1, 4, 5, 6, 7, 8, 9 of reader 0 followed by the same taps of reader 1.
The pointer advances in every enabled cycle and wraps from ``2 (N - 2) - 1`` to 0.

LMS update
^^^^^^^^^^

The error of detector step ``n`` is measured against the target of the early decisions.

::

   e(n) = y(n) - g0 a(n) - g1 a(n-1)        y(n) = p0(n) + p1(n)
   a(n) = 2 early_bit(n+3) - 1               (early_bit of cycle n+3 decides step n)

An enabled step at the end of cycle ``m`` updates entry ``(r, k)`` of the rotation as follows.

::

   s[r][k] <= sat16(s[r][k] - 2^lms_shift * sign(e(m-4)) * sign(z_r(m-5-k)))

``sign(0)`` is 0, so a zero error or a zero regressor leaves the store as it is while the pointer still advances.
The regressor ``z_r(m-5-k)`` is the sample that tap ``k`` multiplied when ``p_r(m-4)`` was formed.
``sat16`` limits the store to -32768 and 32767.

The sign of the error is found in a feed-forward pipeline, and the regressor signs come from a delay line of ``N + 4`` sample signs per reader.

.. list-table::
   :header-rows: 1

   * - register
     - loaded at the end of cycle
     - content
   * - ``y_sum``
     - ``n``
     - ``p0(n) + p1(n)``, 10 bits
   * - ``candidate[b][c]``
     - ``n + 1``
     - ``sign(y(n) - t(b, c))`` for the four level pairs, with ``g0`` and ``g1`` of cycle ``n + 1``
   * - ``half[b]``
     - ``n + 2``
     - ``candidate[b][early_bit]``, where ``early_bit`` decides step ``n - 1``
   * - ``error_sign``
     - ``n + 3``
     - ``half[early_bit]``, where ``early_bit`` decides step ``n``
   * - store update
     - ``n + 4``
     - uses ``error_sign`` and ``lms_shift`` of cycle ``n + 4``

``t(b, c) = g0 (2b - 1) + g1 (2c - 1)`` is the target level, as in `Bits and levels`_.
The pipeline registers and the delay line reset to zero and run in every cycle, whatever the mode.

Stages
^^^^^^

The chain stage (a 10 x 8 product and an add, in one adder tree) and the partial-sum stage (the same, then the shift and the saturation) are on the timing loop.
The coefficient operand is radix-4 recoded inside the tree because it changes at most once per rotation, so its digit decode is off the sample path.
The LMS update stage selects a store by the pointer, adds or subtracts the step and saturates.
Every adapted store has its own clock gate, enabled by ``rst``, ``mode.restart`` or an update at its entry, and the four main-tap registers share one gate enabled by ``rst`` or ``mode.restart``.
The error pipeline and the regressor delay line are feed-forward storage outside the balanced stages.
