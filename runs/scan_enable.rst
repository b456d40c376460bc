Scan enable in shift mode (scan-enable-sta)
===========================================

Until this run both sign-off modes held ``scan_en`` by case analysis, so its tree and its paths to the SE pins, the clock gates' test enables and the chain-end AND gates were timed in neither mode.
The shift mode now leaves ``scan_en`` free. This run timed a first version with the tester's budget of 4,000 ps against both ``clk`` and ``pclk`` and a false path for each clock's copy into the other domain.
Shift (SE high) and capture (SE low) are then both timed at 100 MHz.

We timed the shift mode on the routed database of run ``signoff-5`` (``6_final.odb`` with its ``6_final.spef``), with OpenROAD at SS and FF on the flow's one set of parasitics, LVT, SLVT and RVT Liberty read, and the clocks propagated.
The same session was run once with the shift SDC as it was, for comparison.

Paths
-----

The worst setup path of ``scan_en`` runs through the AND gate at a chain's end to ``scan_out``, because it has only the 2,000 ps that the input and output budgets leave.
The SE pins and test enables have several ns to spare.
The worst hold path ends on an SE pin, with 3.7 ps at FF::

   scan_out[15] (output)                 6181.1 4590.4 1590.7 (MET)   setup, SS, pclk
   scan_out[4] (output)                  6329.6 4726.1 1603.5 (MET)   setup, SS, clk
   u_sova.u_buffer.g_buffer[1].g_row[56].row_q[4]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  224.3  228.0    3.7 (MET)   hold, FF

.. list-table:: Shift mode, worst slack (ps)
   :header-rows: 1

   * - check
     - SDC before
     - SDC after
   * - setup, SS
     - +570.2 (reset bound)
     - +166.5 (clk to pclk crossing, ``u_cdc.acc_rdata[0]``)
   * - setup from ``scan_en``, SS
     - not timed
     - +1,590.7 (``scan_out[15]``)
   * - hold, SS
     - +26.9
     - +19.3 (``scan_en`` to SE)
   * - hold, FF
     - +6.6
     - +3.7 (``scan_en`` to SE)
   * - slew, capacitance and fanout violations
     - 0
     - 0

The setup figure of the whole mode drops because the capture paths are now timed in shift as well, and the worst of them is the clk to pclk crossing under its 1,000 ps bound, as in functional mode.
The hold of ``scan_en`` at the pclk registers is at least 13.2 ps at FF, since the worst pclk hold endpoints are SI pins.

Tree
----

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - loads
     - 6,533: 6,345 scan flop SE pins, 172 clock gate SE pins, 16 chain-end AND2 B pins
   * - buffers
     - 151 (no inverters), the port buffer ``input82`` (BUFx8) first
   * - depth
     - 13 buffers from the port to the deepest load
   * - largest fanout of one net
     - 72
   * - worst slew at a load
     - 252.2 ps at SS (``u_eq.g_adapted[5].u_gate.u_icg/SE``), against the Liberty limit of 320 ps

The tree breaks no slew, capacitance or fanout limit, so ``repair_design`` in the resize and global-route stages needs no change for it.

Not checked
-----------

- The insertion delay to the SE pins and the largest net capacitance of the tree were not read out: the session that was to report them by load group did not finish within the time given to this run.
- The typical corner was not timed, and the sign-off command was not run on the new SDC.
- The flow SDC keeps ``scan_en`` against ``clk`` only, so the flow does not repair its hold at the pclk registers. The shift mode times it there, and it met at both corners in this run.

The shift check of ``flow/mode_sdc.tcl`` was run on the old shift SDC, where it stopped with FLW-0232 on three faults (``scan_en is held at 1`` and no minimum or maximum delay against ``pclk``), and it passed on the new one (166 ports with budgets).

Sign-off's early run on a placed database (``signoff run --early``) then failed that first version in ``constrained`` (no bound on the crossing paths through ``scan_en``, 947 endpoints into ``pclk`` and 5,682 into ``clk``) and ``exceptions`` (both false paths match no path), since sign-off wants a bound on a crossing and takes a false path as removing it.
The committed shift SDC therefore refers ``scan_en`` to ``clk`` alone and bounds its paths into ``pclk`` by one shift period with ``set_max_delay -ignore_clock_latency 10000``; the same early run then passed ``sdc``, ``constrained`` and ``exceptions``.
The hold of ``scan_en`` at the ``pclk`` registers now falls under the crossing's hold exception and is not timed, and the setup figures above for the ``pclk`` endpoints were taken with the first version.
The closing run's sign-off times the committed version.
