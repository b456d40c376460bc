Branch metrics and add-compare-select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rdch_npbm`` forms the 16 noise-predictive branch metrics of the 8-state trellis from ``y = p0 + p1``, and ``rdch_acs`` runs the add-compare-select recursion on them.
The ACS hands one 64-bit word of decisions and metric differences per cycle to the backward pass, and the newest bit of its best state is the early decision for the loops.
States, branches and target levels follow `Bits and levels`_.
For a branch ``j = 2s + d`` we name its bits ``b0 b1 b2`` (the state ``s = 4 b0 + 2 b1 + b2``, newest first) and ``d``.

.. list-table::
   :header-rows: 1

   * - unit
     - port
     - dir
     - width
     - use
   * - both
     - ``clk``, ``rst``
     - in
     - 1
     - main clock, synchronous reset
   * - ``rdch_npbm``
     - ``cfg``
     - in
     - ``cfg_t``
     - uses ``g0``, ``g1``, ``pred1``, ``pred2``
   * - ``rdch_npbm``
     - ``p0``, ``p1``
     - in
     - 9
     - partial-sum registers of the equalizer, signed
   * - ``rdch_npbm``
     - ``bm[j]``
     - out
     - 16 x 6
     - branch-metric registers, unsigned
   * - ``rdch_acs``
     - ``bm[j]``
     - in
     - 16 x 6
     - from ``rdch_npbm``
   * - ``rdch_acs``
     - ``word``
     - out
     - 64
     - decision of state ``s`` at bit ``s``, metric difference of state ``s`` at bits ``8 + 7s`` to ``14 + 7s``
   * - ``rdch_acs``
     - ``early_bit``
     - out
     - 1
     - bit 2 of the best state
   * - ``rdch_acs``
     - ``early_next``
     - out
     - 1
     - the next cycle's ``early_bit``, straight from the best-state logic
   * - ``rdch_acs``
     - ``rel_metric[s]``
     - out
     - 8 x 8
     - metric of state ``s`` above the best, unsigned

For the ``y`` formed from ``p(n)`` the branch metrics are registered at the end of cycle ``n``, the path metrics and ``word`` at the end of ``n + 1``, and ``early_bit`` with ``rel_metric`` at the end of ``n + 2``.
So ``early_bit`` of cycle ``n + 3`` decides step ``n``.

Branch metrics
^^^^^^^^^^^^^^

Each branch metric is the absolute error of ``y`` against the branch's target after the predicted noise is removed, in units of ``y``, rounded half up and saturated.
The absolute error in place of the square follows *FPGA Implementation of an FDTTrS/DF Signal Detector for High-density DVD System*, section II.4.

::

   v(j)  = 32 (y(n) - t(b0, b1)) - pred1[s] (y(n-1) - t(b1, b2)) - pred2[s] (y(n-2) - t(b2, d))
   bm[j] = min(63, floor((|v(j)| + 16) / 32))

The predictor taps are 6-bit signed fields of ``cfg`` (32 is 1.0), so ``|v|`` is at most 73728 and fits 18 bits.
Everything except ``32 y(n)`` is formed one cycle ahead in three registers, so the metric stage holds one add tree, the magnitude and the rounding.
The registers below give the exact relation, including the cycle in which each configuration field is used.
``x(m)`` is the value of register ``x`` in cycle ``m``, and ``t_m`` uses ``g0`` and ``g1`` of cycle ``m``.

::

   error_prev[b][c](m+1) = y(m) - t_m(b, c)
   first[s](m+1)         = pred1_m[s] (y(m) - t_m(b1, b2))
   second[j](m+1)        = pred2_m[s] error_prev[b2][d](m) + 32 t_m(b0, b1)
   bm[j](m+1)            = min(63, floor((|32 y(m) - first[s](m) - second[j](m)| + 16) / 32))

Here ``y(m) = p0(m) + p1(m)``.
A reset clears all four register groups.
With the configuration held over cycles ``n - 2`` to ``n`` and no reset in them, ``bm`` of cycle ``n + 1`` equals the formula above.
The widths are 11 bits for ``error_prev``, 16 for ``first`` and 17 for ``second``.
The predictor taps are radix-4 recoded inside the product trees, because they are configuration values and their digit decode then stays off the data path.

Add-compare-select
^^^^^^^^^^^^^^^^^^

The path metrics ``pm[s]`` are 10 bits and wrap modulo 1024.
They reset to 0 and are never cleared otherwise.
In each cycle, for each state ``s``:

::

   M_d      = (pm[(2s mod 8) + d] + bm[2s + d]) mod 1024        d = 0, 1
   delta    = M_1 - M_0 as a signed 10-bit number
   decision = 1 if delta < 0, else 0
   pm[s]   <= M_decision
   diff[s]  = min(127, |delta|)

``word`` is registered with the path metrics, with ``decision`` of state ``s`` at bit ``s`` and ``diff[s]`` at bits ``8 + 7s`` to ``14 + 7s``.
A tie keeps the branch with ``d = 0``.

In the next cycle the best state is searched among the path metrics just registered.
State ``a`` is below state ``b`` when ``(pm[a] - pm[b]) mod 1024`` is 512 or more.
The best state is below every state of lower index and not above any state of higher index, so ties go to the lower index.
The 28 pairwise comparisons are made on the registered metrics at the start of that cycle, which leaves the ACS stage to the recursion.
The registers loaded at the end of that cycle are ``early_bit``, which is bit 2 of the best state, and ``rel_metric[s] = min(255, (pm[s] - pm[best]) mod 1024)``.
The same bit leaves the unit unregistered as ``early_next``, from which each front end forms its newest TED term in that stage.
The backward pass uses ``rel_metric`` as its starting costs.

Metric spread
^^^^^^^^^^^^^

The modular comparisons are exact while every two path metrics differ by less than 512 without the wrap.
We show that the spread never exceeds 189.

* Every branch metric is between 0 and 63.
* Any state can be reached from any state in three steps, because a state holds the last three bits.
* Take the best state three steps back. For each state ``s`` there is a path from it to ``s``, and its metric is at most ``3 x 63 = 189`` above the best metric of that step. The survivor of ``s`` is no worse, so ``pm[s]`` is at most 189 above it.
* No survivor can fall below the best metric of that step, because branch metrics are not negative.
* In the first three steps after a reset all metrics start at 0 and grow by at most 63 a step, so the spread stays within 126.

The spread is therefore at most 189, and the two candidates of a state differ by at most ``189 + 63 = 252``.
Every comparison uses the sign of a true difference, so the wrap has no effect.
It also follows that ``rel_metric`` never reaches its saturation value of 255.

Stages
^^^^^^

The branch-metric stage (a four-input add of ``32 p0``, ``32 p1``, ``first`` and ``second``, the magnitude, the rounding and the saturation) is the ``y`` and branch-metric stage of the timing loop.
The ACS stage (add, both differences, select and the saturated difference) and the best-state stage (the 28 comparisons, the one-hot best state, the select of its metric and the relative metrics) follow it, one cycle each.
The comparisons moved into the best-state stage after run ``signoff-2``: their paths shared the ACS stage's adders and kept the path metrics' own paths at 151 ps or more of slack, which Vt recovery could not take up (stage-slack report of run ``vt-trial``).
The stage that loads ``error_prev``, ``first`` and ``second`` is feed-forward, off the loop.
