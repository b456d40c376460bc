Clock tree trial (tree-trial)
=============================

A trial of the new stages on the placed database of ``place-eq8`` (not yet stitched), before the chains were in the flow, to find what the tree and the route need.
The figures are at SS with placement or global-route estimates, so they are estimates.

scan_en
-------

The first tree left setup at -182 ps and a TNS of -119 ns before repair.
The worst paths ran from ``scan_en`` to the SE pins of the APB registers::

   u_apb.pwdata_q[12]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_L)  941.87 1123.90 -182.03 (VIOLATED)
   u_apb.pwdata_q[0]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_L)  941.91 1123.87 -181.96 (VIOLATED)

The flow SDC leaves ``scan_en`` free so that hold is repaired on the shift paths, and so it timed the 6,400-load ``scan_en`` tree at 1 GHz from a 400 ps input delay, a budget that no mode has.
The flow SDC now removes the setup check from ``scan_en`` and keeps its hold check.

Gated branches
--------------

With the SRAMs on the register tree, the slow-corner latencies at the registers were:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - min (ps)
     - median (ps)
     - max (ps)
   * - clk, free
     - 2,069
     - 369
     - 375
     - 438
   * - clk, behind a gate
     - 3,367
     - 301
     - 361
     - 408
   * - pclk, all
     - 944
     - 208
     - 215
     - 226

Within each gate's branch the spread was a few ps, but whole branches ran early: the sector counter by 72 ps, the gain and offset loops' registers (which drive the ``afe_`` ports) by 66 ps.
The tree stage now puts a ``BUFx2`` ahead of each gate for every 20 ps that its branch is early.
On the same database that took 80, 17 and 1 buffers in three passes, and clk's registers then spread from 360 to 441 ps (1st to 99th percentile 361 to 408 ps), against 301 to 438 ps before.

Repair
------

After the tree's repair (setup at SS, hold at SS and FF with a 10 ps margin), setup was -0.09 ps and hold +8.8 ps, with 1,605 hold buffers, most of them on SRAM inputs.
Global route left no overflow (M2 41%, M3 28%, M4 12%, M5 and above under 5%), but setup on routed estimates read -57.7 ps over 530 endpoints, and the repair there took 25 minutes to reach -5.9 ps.
The tree's repair now keeps a 15 ps setup margin, so that global route starts closer.

The trial also showed three faults in the new scripts, all mended before the full run: ``report_worst_slack`` takes no ``-corner``, ``detailed_route`` no longer takes its layers as options, and the fillers need their SLVT twins as well as LVT.
