CI time (ci-time)
=================

``.ci/run`` calls ``make ci``, which runs the function checks of ``signoff``, the loop latency report, the flow from synthesis through global placement with the scan chains, the floorplan and scan check, and ``signoff run --early`` on the placed database.
The rehearsal of commit 6a867b7 took 1,524 s from a clean clone with an empty HOME, alone on the machine.
Run ``ci-time`` is the same rehearsal with the ``make ci`` of this change, on commit ea8065d (the flow and RTL of 6a867b7).

Where the time goes
-------------------

Every step ran one after the other. The flow from synthesis to the end of global placement is a single chain of 1,215 s, and the early run needs its database.
The function checks and the latency report read only the RTL, and the floorplan check and the early run only read the placed database, yet 198 s of them stood in line with the flow.

Most of the chain is one thread:

- Synthesis spends 263 of its 372 s in one ABC run on the flattened design (``Time spent: 78% 1x abc``).
- Global placement spends most of its time in the repair of its two timing-driven rounds, above all the rebuffering pass of the first round (the log's table of removed and inserted buffers).

A trial of the global placement stage at 14 threads on the ``2_5_pdn`` database of the 6a867b7 rehearsal, with each line of its log timed, gave this split of its 910 s.

.. list-table::
   :header-rows: 1

   * - part of the stage
     - time (s)
   * - reading the views, tie cells, port buffers
     - 26
   * - initial placement (20 conjugate-gradient rounds)
     - 70
   * - Nesterov placement, three stretches
     - 137
   * - first timing-driven round (repair 50 s, rebuffering 441 s)
     - 491
   * - second timing-driven round (repair 58 s, rebuffering 97 s)
     - 155
   * - scan stitching, timing report, database written
     - 31

It used 195% of a core on average and wrote the same database byte for byte as the stage at 8 threads (sha256 ``ef44a6eb...``).
Other jobs loaded the machine during the trial, so its 910 s cannot be set against the 684 s at 8 threads.
It shows that more threads leave the stage about where it is, so the thread count of the flow stays at 8.

Nothing runs twice.
The bench, coverage and mutant builds are signoff's own, the latency report elaborates the RTL with Yosys without mapping it (about 15 s), and CI does not generate the vectors again (``tests/cases/`` is committed).
Each of the seven OpenROAD sessions reads the Liberty and the database again, about 15 s each, which goes with running the flow as stages.

Change
------

``make ci`` now starts the function checks (``signoff run -j 8``) and the latency report beside synthesis, which uses one core for most of its time.
After global placement (the new target ``ci-place``, which ``ci-flow`` still runs ahead of its check) the floorplan check and the early run go side by side.
Each of these four steps writes its output to ``build/ci``, which is printed once the flow is done.
Every step runs even when an earlier one failed, and the target fails at the end, naming the steps that failed.
This was tried with stand-in steps that failed one at a time and two at a time, and with a failing placement, which also leaves out the two steps after it.

No check or run was dropped or shortened, and the flow runs at the same 8 threads.
Before this change the function checks ran at signoff's default core count, and now at 8, as the early run does.
While they overlap synthesis, CI uses up to about 10 cores (8 for the checks, one each for synthesis and the latency report).

Before and after
----------------

``ci-time`` ran from a clean clone with an empty HOME, while other jobs ran on the machine (load average 6 to 18).
Each database from ``1_synth`` to ``3_1_global_place`` is byte for byte that of the 6a867b7 rehearsal.
The results are also the same: lock not applicable, design, bench, coverage and mutants passed (survivors 31 and 107, as before), ``LATENCY PASS``, ``check_floorplan: 64 passed, 0 failed``, and the early run passed placement, exceptions, constrained and sdc.

.. list-table::
   :header-rows: 1

   * - step
     - 6a867b7 (s)
     - ``ci-time`` (s)
   * - function checks
     - 157
     - 233, beside synthesis
   * - loop latency report
     - 29
     - 43, beside synthesis
   * - synthesis
     - 372
     - 393
   * - floorplan stages 2_1 to 2_5
     - 159
     - 154
   * - global placement
     - 684
     - 732
   * - floorplan and scan check
     - 12
     - 13, beside the early run
   * - early sign-off run
     - 106
     - 123
   * - ``.ci/run``
     - 1,524
     - 1,406

The flow's steps ran 5 to 15% slower than in the 6a867b7 rehearsal because of the other jobs.
At that rehearsal's step times the new order comes to about 1,323 s (22 minutes).

What is left
------------

The aim of 20 minutes is not reached.
The chain of synthesis, floorplan, global placement and early run takes 1,321 s alone, and ``make ci`` cannot shorten it without changing the flow's stages and so its databases.
The rebuffering in the timing-driven rounds of global placement and the ABC run in synthesis are the largest parts, both on one thread.
Changing them is a decision for the flow and was not tried here.
The mutant proofs give up after about a minute, so a heavy load beside synthesis could turn a slow proof into a survivor. This run kept the same two survivors.

Later measurements
------------------

The rehearsal of commit 54b93be, from a clean clone with an empty home folder, took 1,277 s with the parallel ``make ci`` while a flow of another clone ran its tree repair beside it (`checks`_).
CI's own run of commit 8ae8b64, which has the same ``make ci``, took 1,545 s, as long as its run of the sequential ``make ci`` at 6a867b7 (1,543 s).
The parallel order therefore gained about four minutes in the rehearsals and nothing in CI itself.
CI's log is not kept in the repository, so where those minutes go there is not known. A share of cores smaller than the machine's would explain it, since the function checks at 8 threads then compete with synthesis and placement, but this was not measured.
A rehearsal of commit eb3695c from a clean clone with an empty home folder took 1,346 s, with two DRC draws of another clone beside it for its first ten minutes, and every step passed.
CI's own run of commit e67865f, the same ``make ci``, took 1,338 s (22.3 minutes).
A rehearsal of commit bbfaccf, the same ``make ci``, from a clean clone with an empty home folder and alone on the machine, took 1,083 s (18.1 minutes), and every step passed.
So the checks fit in 20 minutes on an idle machine of this kind, while CI's own runs have taken 22 to 26 minutes; why those run slower is not known, since their logs are not kept here.

.. _checks: checks.rst
