Merged prediction bank (closing-a)
==================================

``closing-a`` is ``make signoff NUM_CORES=8`` in a fresh clone of commit 076aaf7, the first candidate for the closing run.
Its RTL moved work into the two stages that run ``signoff-5`` found too light (commit 7d1a56d):

- the bank of bare errors became ``history``, the older predictor products with their target, and a new bank ``prediction`` added the newer product to them, so that the metric stage subtracted one term;
- each front end formed its newest TED term (``newest_product``) from the unregistered early decision, in the best-state stage.

The shift SDC of commit 54b93be was pulled into the clone during placement, before any step read it.
We stopped the run after the tree's repair, at 34 minutes.

What it showed
--------------

At detailed placement, with ideal clocks and estimated wires, ``scripts/stage_slack`` put the early decision at 62.1 and 57.5 ps (reader 0 and 1), inside the window, and the new banks at -207.2 (``history``) and -213.8 ps (``prediction``), beside the branch metrics' -221.1 ps, which the tree's repair had always brought to about +15 ps.

The repair after the tree then stopped at -166.4 ps::

   [INFO RSZ-0094] Found 1140 endpoints with setup violations.
          0* | ... | -259.267 | ... | u_fe0.u_timing.lock_lost$_SDFF_PP0_/D
       final | ... | -168.058 | ... | u_fe0.u_timing.lock_lost$_SDFF_PP0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -166.44

The worst endpoints were the ``prediction`` bank (-166.4 ps, four error adders, a product tree and two more operands in one cycle, all in SLVT) and ``u_fe0.u_timing.lock_lost`` (-165.5 ps).
The loss of lock path had not changed in the RTL, yet its logic took 1,064 ps where ``signoff-5`` took 825 ps.
A timing session on both synthesized netlists, with ideal clocks and no wires, showed why: every path of ``closing-a`` was slower than in ``signoff-5``, by 147 ps on the equalizer's partial sum and 190 ps on the loss of lock, with the ``prediction`` bank worst at -149.4 ps.
ABC maps for the delay of the worst path and recovers area on every path that is shorter, so one stage that cannot meet the clock slows all the others.

.. list-table:: Worst slack at synthesis (ps, SS, ideal clocks, no wires)
   :header-rows: 1

   * - bank
     - ``signoff-5``
     - ``closing-a``
     - commit 306bf91
   * - ``u_fe0.u_timing.lock_lost``
     - +61.0
     - -129.0
     - +45.1
   * - ``u_fe0.u_timing.phase_acc``
     - +33.5
     - -164.2
     - +13.3
   * - ``u_npbm.first``
     - -7.1
     - (merged)
     - -73.3
   * - ``u_npbm.history`` (``error_prev`` in ``signoff-5``)
     - not timed
     - -129.0
     - -74.1
   * - ``u_npbm.prediction``
     - (none)
     - -149.4
     - (none)
   * - ``u_npbm.bm``
     - +35.5
     - -49.0
     - -30.1
   * - ``u_eq.u_chain0.p``
     - +78.8
     - -68.3
     - +40.1

Commit 306bf91 keeps the newer and older terms in banks of their own (``first`` and ``history``) and lets the older wait a cycle in a copy (``second``), so each bank holds one product tree behind the error adders, as ``first`` always did.
A further variant that gave ``history`` error adders of its own, to halve the fanout of the shared ones, read worse at synthesis (``history`` -98.4 ps, ``first`` -87.1 ps) and was not taken further.

Separate history bank (signoff-6)
---------------------------------

``signoff-6`` is ``make signoff NUM_CORES=8`` in a fresh clone of commit 306bf91, the second candidate.
Its detector keeps ``first`` as in ``signoff-5`` and forms the older products with their target in ``history`` from the same combinational errors, with a copy ``second`` that aligns them.
At detailed placement ``scripts/stage_slack`` read ``first`` at -146.5 ps, ``history`` at -149.6 ps and the branch metrics at -120.3 ps, against -40.0, -4.6 (``second``) and -31.1 ps for the same stage of ``signoff-5``.
The 44 error bits now drive the product trees of both banks, 24 products where ``signoff-5`` had 8 and four registers, and their load slowed both stages.
The early decision read 115.9 and 122.8 ps, and the path metrics 190.0 ps (186.2 in ``signoff-5``).

The tree's repair had reached -96.7 ps from -188.9 ps after 460 passes, still on ``history``, when we stopped the run at 46 minutes in favour of the third candidate.
That candidate, ``signoff-7`` (commit 5a3f79b), keeps the bank of bare errors of ``signoff-5`` and only the TED's move into the best-state stage.
