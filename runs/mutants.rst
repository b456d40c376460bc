Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and needs 26 and 14 of them caught by the testbench.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and vectors
     - all modules
     - control logic
     - verdict
   * - ``mutants-1``
     - first integrated RTL, ``EQ_TAPS`` = 10
     - 26 of 30
     - 16 of 20
     - pass
   * - ``mutants-2``
     - ``EQ_TAPS`` = 8, recoded detector
     - 25 of 30
     - 15 of 20
     - fail
   * - ``mutants-3``
     - commit e27ce01, with the new phases
     - 28 of 30
     - 18 of 20
     - pass

After ``mutants-2`` each survivor got a better test, and neither the RTL nor the draw changed:

- odd loop-gain shifts in acquisition, since every run used even ones and bit 0 of ``15 - kp`` stuck at 1 went unseen;
- a second mark with a template that codes some zeros as ``10`` and puts -1 at position 2, searched with its threshold one above and exactly at its peak;
- ten refused accesses, a read of COMMAND among them, each to end with PSLVERR and zero data;
- ten sectors of 179 cycles with one-cycle gaps, so the flag queue of the backward pass holds eight changes;
- random write data on APB reads.

Four survivors remain.
Three cannot reach a port by the argument in the verification plan (the ``idle`` term of the transfer permission, the enable of the ``first`` register after a one-cycle reset, and a second write to one output-buffer row after it was read).
The fourth changes the backward pass only where two costs differ by exactly one, and no short run reaches it; it is listed as a weakness in the verification plan.
