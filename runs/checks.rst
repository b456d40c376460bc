Project checks seen failing
===========================

Each check that the project writes was run once on a bad input, and each stopped as it should.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``scripts/loop_latency.py``
     - a copy of ``rdch_pkg.sv`` with ``LOOP_EDGES_OLDEST = 16``
     - ``LATENCY FAIL: reader 0 counts [13, 14, 15] differ from rdch_pkg [13, 14, 16]``, exit 1
   * - flow, a constraint that matches nothing
     - ``fmt_read_gat`` in the SDC
     - FLW-0131, the flow stops
   * - flow, an unconstrained endpoint
     - the ``dec_*`` output delays removed
     - ``check_setup`` lists 10 unconstrained endpoints, FLW-0121
   * - flow, an illegal macro
     - the pin channel set to -6 um
     - FLW-0104
   * - flow, an unconnected supply
     - the supply-connection rules removed and one tap disconnected
     - FLW-0112 on the first port buffer without VDD
   * - ``scripts/check_floorplan``
     - three damaged databases and bad settings
     - every kind of check failed at least once, up to 23 failures in one run
   * - testbench
     - a flipped expected bit, a short vector file, a missing run folder, an RTL copy with ``dec_rel[5]`` inverted or ``apb_pslverr`` forced high, a short watchdog
     - BENCH FAIL in each
   * - unit tests
     - one flipped expected value in each unit's vectors
     - a mismatch line and exit 1 in each

The clean clone of commit 762cb16 then ran ``.ci/run`` with an empty home folder in 23 minutes: lock, design, bench and mutants passed, the latency report passed, the floorplan check gave 58 passed and 0 failed after global placement, and the early sign-off run ended in SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing.
