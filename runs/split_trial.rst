Comparison split of one bit (split-trial)
=========================================

``split-trial`` tried a third way of bringing the early decision of reader 1 into the stage window.
Run ``signoff-8`` left that stage at 82.5 ps at SS, 2.5 ps over 80, after commit 6d219d0 had moved the borrow out of the two low bits of each of the 28 pairwise metric differences into the ACS stage (``SPLIT`` = 2 in ``rtl/rdch_acs.sv``).
That split took the path metrics from 117.1 to 25.4 ps; the early decision of reader 1 went from 19.7 to 82.5 ps and that of reader 0 from 45.2 to 52.2 ps.
With ``SPLIT`` = 1 only the borrow of the lowest bit is formed in the ACS stage, so one carry step goes back into the best-state stage and the path metrics, at 25.4 ps, had the room to give it up.

The run was a clone of commit e67865f with ``SPLIT`` = 1 and the detailed-routing line taken out of ``make route``, built with ``make route NUM_CORES=4`` from an empty ``build/`` beside the closing run ``signoff-9``.
Before the flow, ``tests/unit/detector/run.sh`` passed on it (the RTL against the model, and the models on the synthetic channel), so the change keeps the detector bit-exact.
The split changes no cycle count.

We judged it at global route, as a prediction of the routed stage slack: ``flow/vt_recovery.tcl`` ran on each global-route database (``RDCH_VT_INPUT=5_1_global_route``, global-routing parasitics, 4 threads), and ``scripts/stage_slack`` read its output.
The same was done on the global-route database of ``signoff-9`` (``SPLIT`` = 2), which is that of ``signoff-8``.
On that database the stage stopped with ``FLW-0175`` (worst hold at SS from 20.79 to 20.50 ps, where the stage allows no fall), so a trial copy with that check as a warning was used for both; the copy is not committed.

.. list-table:: Stage slack at SS in ps after Vt recovery on the global-route database
   :header-rows: 1

   * - stage
     - ``SPLIT`` = 2 (``signoff-9``)
     - ``SPLIT`` = 1 (``split-trial``)
     - ``SPLIT`` = 2, routed (``signoff-8``)
   * - error history
     - 239.3
     - 242.3
     - 121.4
   * - prediction, newer error
     - -10.0
     - 20.8
     - 0.8
   * - branch metrics
     - 25.4
     - 16.1
     - 15.9
   * - path metrics
     - 39.7
     - 65.7
     - 25.4
   * - early decision, reader 0
     - 44.9
     - 82.5
     - 52.2
   * - early decision, reader 1
     - 63.5
     - 89.8
     - 82.5

.. list-table:: The two global routes
   :header-rows: 1

   * - figure
     - ``SPLIT`` = 2
     - ``SPLIT`` = 1
   * - synthesized cell area (um2)
     - 9,758.2
     - 9,755.6
   * - placed cells after global route
     - 63,443
     - 64,620
   * - setup at global route (ps, flow)
     - -17.87 (TNS -78.0)
     - -7.28 (TNS -7.7)
   * - design area at global route
     - 11,060 um2 (56%)
     - 11,143 um2 (57%)
   * - setup after Vt recovery (ps)
     - -8.6
     - +2.5
   * - cells swapped to RVT
     - 33,070
     - 34,040

What it decided
---------------

With one bit of split the prediction puts both early decisions further over the window, at 82.5 and 89.8 ps, against 44.9 and 63.5 ps for the split of two bits on the same footing, and the path metrics rise from 39.7 to 65.7 ps.
The paths of the stage were not traced in this run, so why it came out lighter with more logic in it is not known; the placement and the repairs of the two runs differ everywhere.
The split of two bits stays, and the early decision of reader 1 stays in ``signoff/pending`` with three attempts: the TED's newest term formed in the best-state stage (7d1a56d, runs ``closing-a`` and ``signoff-7``), the split of two bits (6d219d0, ``signoff-8``) and the split of one bit here.

The prediction is rough: for the split of two bits it reads the early decisions 7 and 19 ps under the routed figures of ``signoff-8`` and the error history 118 ps over, so only the difference between the two columns on the same footing was used.
The one-bit split met setup better at global route (-7.3 against -17.9 ps), which this trial did not follow further.
