Power-grid trial (grid-trial)
=============================

``grid-trial`` tried power grids on a copy of the final database of run ``signoff-4`` (commit aeab73e, flow of ee18af7), whose sign-off read 4.33% of static drop on VDD and 5.73% on VSS at ``u_sova.bank2.u_macro``, against a limit of 3%.
It decided the grid of ``flow/pdn.tcl`` that run ``signoff-5`` builds.

Procedure
---------

Each trial read the database in OpenROAD, removed the supply wires and pins, the signal wires and the M7 blockages on the reserved tracks (pdngen stops with PDN-0179 on a placed design while they stand), rebuilt the grid with pdngen from the definitions under test, and wrote the database.
Sign-off's drop script of ``signoff-4``, with its instance powers unchanged, its resistances (0.401 ohm/sq on M7 to M9) and the new M9 supply pins as its sources, then analysed VDD and VSS, two minutes a trial.
On the grid of ``signoff-4`` the procedure gave back that run's figures to the last digit (4.33%, 5.73%, worst node at ``u_sova.bank2.u_macro``), so it stands in for sign-off's own analysis of a grid, not of a new placement or routing.

Trials
------

Everything not named is the grid of ``signoff-4``: M5 0.12 um and M6 0.288 um straps at 5.4 um, M7 32 nm straps at 5.376 um, M8 and M9 pairs of 1.6 um straps 2.0 um apart at 21.6 um, and a macro grid that only joins the SRAMs' M4 bars to the core grid's M5.

.. list-table::
   :header-rows: 1

   * - trial
     - grid
     - VDD
     - VSS
     - worst node
   * - t0
     - grid of ``signoff-4``
     - 4.33%
     - 5.73%
     - ``u_sova.bank2`` (128x64, east column)
   * - b1
     - M8 and M9 pairs at 10.8 um (M9 from 4.7 um)
     - 1.68%
     - 2.28%
     - ``u_sova.bank2``
   * - b2
     - M8 pairs of 1.0 um straps 1.7 um apart at 5.4 um, M9 as b1
     - 2.25%
     - 1.17%
     - ``u_sova.bank2``
   * - b3
     - M8 as b2, M9 pairs of 1.0 um straps at 5.4 um
     - 2.23%
     - 1.12%
     -
   * - b4
     - b1 with M5 at 1.08 um and M6 at 2.7 um over the macros
     - 1.46%
     - 1.80%
     -
   * - b5
     - b2 with the macro straps of b4
     - 1.20%
     - 1.34%
     -
   * - b6
     - M8 pairs of 1.6 um straps 1.1 um apart at 5.4 um, M9 as b1, macro straps of b4
     - 0.86%
     - 1.06%
     -
   * - b7
     - b5 with M5 at 2.16 um over the macros
     - 1.29%
     - 1.41%
     -
   * - b8
     - b6 with M5 at 2.16 um over the macros
     - 0.95%
     - 1.13%
     -

Reading
-------

- Every trial's worst node that was looked at sat on a 128x64 SRAM of the east column, which drew 6.9 mW in the drop script of ``signoff-4`` (2.9 mW from its Liberty at the workload's activity and 4 mW per macro from ``signoff/rdch.limits.toml``), about 9.9 mA at 0.70 V from 16.7 x 21.6 um.
- The top straps' spacing alone (b1) brought the drop under the limit with little margin; the straps over the macros (b4, b5) and M8 at the pitch of M6 (b6) took most of the rest.
- M8 at 5.4 um keeps every path along a 32 nm M7 strap (12.5 ohm/um) under 2.7 um before it reaches M8.
- b8 is kept: it leaves M5 straps 2.16 um apart over the SRAMs, so more M5 tracks stay free over them than in b6, for less than 0.1 point more drop.
- The macro grid's straps lie inside each SRAM's outline, and the core grid's M5 and M6 straps stop at the 2 um halo, so the two grids do not meet.
- The trial does not show the grid's effect on routing, timing or the design rules: run ``signoff-5`` does.
