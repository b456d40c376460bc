Equalizer size from the first synthesis
=======================================

The requirements plan about 48,000 cells and let ``EQ_TAPS`` run from 8 to 14, set to come nearest that figure.
We count the synthesized netlist without buffers and ties, from the flow's own statistics (``1_synth_stat.txt``, LVT and SLVT at SS).

.. list-table::
   :header-rows: 1

   * - run
     - ``EQ_TAPS``
     - cells
     - buffers
     - ties
     - cells without buffers and ties
   * - ``synth-eq10a`` (first integrated RTL)
     - 10
     - 64,148
     - 3,831
     - 1
     - 60,316
   * - ``synth-eq10b`` (after the detector's adder trees were recoded)
     - 10
     - 61,653
     - 3,964
     - 1
     - 57,688
   * - ``place-eq8``
     - 8
     - 58,178
     - 3,642
     - 1
     - 54,535

Two taps per reader cost about 3,150 cells here, against the plan's 2,200.
Even the smallest size is 14% over 48,000, so ``EQ_TAPS`` = 8 comes nearest and is the design's size.
The excess is in the units, not in the equalizer's length.
The unit syntheses put the branch metrics at about 12,800 cells against the plan's 8,000 for branch metrics and ACS together, most of it the sixteen products of the second predictor tap that the branch-metric formula needs, and the front ends at about 4,500 each against 3,500.
Nothing was cut to reach the figure, so it stays open in ``signoff/pending`` as ``cell_count``.
