Placement at EQ_TAPS = 8
========================

This run took the RTL of commit 00db2ef through synthesis, the floorplan derived at 53% and 1.6:1, macro and pin placement, M7 blockages, the power grid, taps, the scan flop swap, global placement, repair and detailed placement.
It is the first run at the design's final size.

The floorplan script derived the outline from the synthesized area::

   standard cells           7890.8 um2
   macros                   2487.9 um2
   utilization target        0.530
   core                    177.120 x 110.700 um
   die                     179.280 x 112.860 um
   utilization               0.529
   aspect                    1.600

Setup at SS after detailed placement, with scan flops, clock gates, 5% OCV and 30 ps of uncertainty::

   tns max -409.95
   wns max -22.98
   u_npbm.first[1][46]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  933.45  956.42  -22.98 (VIOLATED)
   u_npbm.first[0][14]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  935.96  957.95  -21.99 (VIOLATED)
   u_eq.u_chain1.p[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  934.75  951.84  -17.09 (VIOLATED)
   u_npbm.bm[92]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  945.99  956.44  -10.45 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - run
     - ``EQ_TAPS``
     - WNS (ps)
     - TNS (ps)
   * - ``synth-eq10a``
     - 10
     - -49
     - -2,392
   * - ``synth-eq10b``
     - 10
     - -43
     - -1,597
   * - ``place-eq8``
     - 8
     - -23
     - -410

The worst paths end in the feed-forward ``first`` register of ``rdch_npbm``, which holds ``pred1[s]`` times the error of ``y(n-1)``.
That register is off the timing loop, so it can take a register stage more if the clock tree and routing leave it short, and the branch-metric formula stays as it is.
The next are the partial sum of reader 1's chain and one branch metric, both on the loop.
The timing is within the 50 ps that the trial stage allows, and the APB and formatter ports keep over 150 ps.
Hold, the clock tree and routing were not run, and the SRAM timing rests on typical-only views derated by 10%, so every figure here is an estimate.
