Power grid at the north edge (grid-edge)
========================================

``grid-edge`` removed the cause of the V7 enclosure markers that the first sign-off of run ``signoff-5`` found on the power grid, so that the via repair stage after routing could leave the flow.
It built the grid stage of ``flow/pdn.tcl`` on the floorplan database of ``signoff-5`` (``2_4_tapcell``) and tried grids for static drop on that run's final database.

Cause
-----

pdngen trims each M7 strap to the last strap that it joins, and its M7-M8 arrays carry no M7 beyond their cuts.
With pairs at 5.4 um from an offset of 0.5 um, 20 M8 pairs fit in the 110.70 um core, and pdngen then placed the VSS strap of a 21st pair alone at y 108.78 to 110.38 um, above the last M6 straps.
The VSS straps of M7 ended on its top edge, 4 nm past the top cut of their 21-cut arrays, where V7.M7.EN.1 wants 11 nm.
The other ends of the M7 straps are clean. At the north edge they end on M6-M7 arrays, whose own M7 keeps 11 nm beyond the cuts, and at the south edge the VSS straps stop inside the first VSS strap of M8, where pdngen fits a shorter array with 15 nm.

Fix
---

- The M8 pairs stop at the last one that fits whole under the north edge, counted in ``flow/pdn.tcl`` from the core height (20 pairs). The pairs keep their offset, pitch and widths, so no strap of the grid moved, and the lone VSS strap is gone.
- The grid stage measures every M7-M8 array against the M7 strap under it and stops with FLW-0115 if an end cut has less than 11 nm of M7 beyond it.
- Stage ``5_2_via_repair`` and ``flow/via_repair.tcl`` are removed, and fill reads the database of Vt recovery again.

After the fix every M7 strap ends at the north on an M6-M7 array (y 109.70 to 111.29 um).

Procedure
---------

The grid stage ran by hand with the Makefile's stage settings, on a copy of ``2_4_tapcell`` of ``signoff-5``, at 2 threads.
Its grid was streamed with the kit's technology LEF and layer map (grid only, no cells) and checked in KLayout with the kit runset's three V7 rules (V7.M7.EN.1, V7.AUX.1, V7.S.1-2-3).

For drop, each trial read the final database of ``signoff-5``, rebuilt the grid as in ``grid-trial``, and ran the drop scripts of the first sign-off of ``signoff-5`` (the same netlist and instance powers) with the new M9 pins as sources.
On the grid of ``signoff-5`` this gave back the run's figures to the microvolt (6.073 mV and 7.948 mV).

Results
-------

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst node
     - M7-M8 arrays under 11 nm
   * - ``signoff-5`` (21 VSS and 20 VDD straps on M8)
     - 0.868%
     - 1.135%
     - ``u_sova.bank2`` (VDD), ``u_sova.bank1`` (VSS)
     - 29, all on the lone VSS strap
   * - ``flow/pdn.tcl`` (20 pairs)
     - 0.868%
     - 1.135%
     - the same
     - 0

Lines from the drop reports of the kept grid::

  Net              : VDD
  Worstcase IR drop: 6.07e-03 V
  Percentage drop  : 0.87 %
  Net              : VSS
  Average IR drop  : 5.87e-04 V
  Worstcase IR drop: 7.95e-03 V
  Percentage drop  : 1.14 %

The average drop on VSS rose from 0.574 mV to 0.587 mV without the lone strap, and the worst node did not change.
The KLayout check found 29 V7.M7.EN.1 markers on the grid of ``signoff-5`` and none on the new grid, with 27,588 V7 cuts, 2,946 M7 shapes and 2,000 M8 shapes in the stream.

Moving the pairs was tried as well.
Offsets of 2.0 to 2.8 um leave no lone strap, but they shift every M8 strap against the 2.7 um M6 straps of the macro grid, and they read 1.09% to 1.28% on VDD and 0.84% to 1.16% on VSS, with the worst node moving to ``u_sova.bank0`` in some of them.
Pairs starting with VDD (offsets 0.2, 2.2, 2.4 and 2.5 um) read 0.95% to 1.15% on either rail, and at 0.2 um they leave a lone VDD strap at the north edge.

The enclosure check was seen failing on the grid settings of ``signoff-5`` (``flow/pdn.tcl`` with ``-number_of_straps`` left out)::

  VSS M7-M8 array at (173.264, 109.58): 4 nm of M7 beyond its end cut
  [ERROR FLW-0115] 29 M7-M8 arrays have an end cut less than 11 nm from the end of their M7 strap

Not checked
-----------

- The new grid has not been routed or signed off. Routing, timing and the full DRC will come from the next flow run.
- The KLayout check covered the three V7 rules on the grid alone, not the rest of the runset.
- The M6-M7 arrays at the strap ends were not measured by the new check, which covers only the M7-M8 arrays.
