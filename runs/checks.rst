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
   * - ``scripts/check_floorplan``, chain checks
     - copies of the stitched database with SI nets swapped between domains and within one, a chain ending on ``u_rst_clk.first_stage``, a flop looped back on itself, an inverter in one link, a report with two lines swapped, and the unstitched database
     - ``scan_chains``, ``scan_domains``, ``scan_balance``, ``scan_ends``, ``scan_coverage`` and ``scan_report`` each failed at least once
   * - ``scripts/scan_shift``
     - netlists with one SI tied to 0, SI nets swapped between two chains, one flop left off, one link inverted, and a missing netlist or report
     - the chain concerned fails (for example 28 of 65 bits wrong on chain 5), exit 1
   * - ``scripts/reset_sim``
     - an RTL copy with the reset term removed from the configuration shadows' gate, an RTL copy with ``dec_bit`` not gated by valid, a netlist copy with the reset input of the gain and offset gate's enable tied inactive, a missing or truncated stimulus file, no ``iverilog``, and Icarus 12
     - ``RESET SIM FAIL`` in each (319 unknown outputs in the first)
   * - ``scripts/stage_slack``
     - a missing or truncated database, ``RDCH_LIBS`` unset, a renamed register that a pattern names, and the placed design itself
     - exit non-zero in each, ``STAGE SLACK FAIL`` on the placed design (7 of 41 stages outside)
   * - ``scripts/clock_report``
     - a renamed port in the SDC, and a copy of the specification with a skew bound added
     - exit non-zero in each
   * - ``scripts/cell_report``
     - a missing or truncated database, and 20,000 cells swapped to SLVT
     - ``SLVT is 40.8% ... over 32%``, exit 1
   * - ``scripts/loop_latency.py --netlist``
     - an unparsed netlist line, reader 1's phase register cut off, a package copy with 16, an extra loop register, a missing netlist
     - exit 1 in each
   * - ``scripts/gds`` and the views' checks
     - no SLVT GDS, a technology LEF without its vias, the database whose M7 straps were 16 nm from the reserved tracks, a wire on a reserved track, a deleted pin shape, an unrouted database for extraction, an SDC that still sets the driving cell, a fast session loaded with SS Liberty, an unstitched database, a mode SDC without the front-end budgets
     - each failed, and the M7 fault led to the grid change in ``flow/pdn.tcl``
   * - ``scripts/stage_slack``, Liberty cover
     - ``RDCH_LIBS`` without its LVT files, on the routed database of ``signoff-2``
     - ``STAGE SLACK FAIL: ... _057520_ is a INVx1_ASAP7_75t_L, which no Liberty file read here describes``
   * - ``flow/vt_recovery.tcl``
     - a development copy that failed to take back swaps of cells with brackets in their names, and an input database that already holds RVT cells
     - FLW-173 (23 faults left after the repair) and FLW-178
   * - ``flow/vt_recovery.tcl``, repair of port paths
     - the routed database of ``signoff-10`` with the repair of commit c7550ce, which did not reach the port's net or the reference register's clock
     - FLW-173 (6 faults left: hold of ``scan_en`` at SE pins of ``u_sova.u_newer_extract`` 5.34 ps, before 5.68). The guards FLW-233 (no net named as an input port) and FLW-234 (no reference register) were not seen failing
   * - ``scripts/check_floorplan``, chain end gate
     - a copy of the placed database of ``signoff-4`` with B of ``scan_out3_gate`` moved from ``scan_en`` to another chain's last QN
     - ``FAIL scan_chains: ... chain 3: scan_out[3] is driven by cell scan_out3_gate (AND2x2_ASAP7_75t_L, B from flop u_rst_clk.rst$_DFF_P_), not by the chain's last flop``
   * - fill stage with RVT cells
     - the routed database of ``signoff-2`` after Vt recovery, filled with LVT and SLVT fillers only
     - DPL-0050 (no fillers for the RVT implant), the stage stops
   * - ``scripts/layout_picture``
     - a missing GDS, and a layer list that matches no entry of the platform's layer properties
     - exit 1 in each
   * - ``flow/floorplan.tcl``, frozen outline
     - ``RDCH_DIE_WIDTH`` of 179.30 um (core off the site grid), and of 110.16 um (core 39% short of 53%), on the synthesized netlist of ``signoff-4``
     - FLW-0112 and FLW-0113, the stage stops
   * - ``flow/pdn.tcl``, V7 enclosure at the M7 strap ends
     - the grid stage with the M8 pairs of ``signoff-5`` (``-number_of_straps`` left out), on the floorplan database of ``signoff-5``
     - ``FLW-0115 29 M7-M8 arrays have an end cut less than 11 nm from the end of their M7 strap``, the stage stops
   * - testbench
     - a flipped expected bit, a short vector file, a missing run folder, an RTL copy with ``dec_rel[5]`` inverted or ``apb_pslverr`` forced high, a short watchdog
     - BENCH FAIL in each
   * - unit tests
     - one flipped expected value in each unit's vectors
     - a mismatch line and exit 1 in each
   * - ``scripts/unit_picture``
     - a missing database, a truncated one, and copies of the final database of ``signoff-5`` without ``u_sova.bank1.u_macro``, with the unit prefixes taken off every cell and net, and with ``u_npbm`` renamed ``u_bm``
     - ``UNIT PICTURE FAIL: ... does not exist``, ``... lacks the SRAMs u_sova.bank1.u_macro``, ``54113 of 54113 unit cells (100.0%) are tied to no unit by name or connection, over 1%`` and ``530 named cells are in no unit``, exit 1 in each, and odb's reader stops on the truncated file (exit 134)
   * - ``flow/mode_sdc.tcl``, shift mode
     - the shift SDC of commit 76a68cf (``scan_en`` against both clocks with two false paths and no bound into ``pclk``), on the final database of ``signoff-5``
     - ``scan_en has no shift-period bound into pclk``, FLW-0232
   * - ``scripts/detector_latency``
     - a copy of the routed netlist of ``signoff-7`` with the ``dec_valid`` port register (``u_sova.u_flags.valid``) bypassed, a copy that does not compile, and a missing netlist
     - ``DETECTOR LATENCY FAIL`` with 400 cycles for the first and the last data bit against 401, on the compiler error, and on ``netlist ... does not exist``
   * - ``scripts/model_compare``
     - copies of the timing model ``rdch_ss.lib`` of ``signoff-7`` with the setup arc of ``fmt_read_gate`` moved by 50 ps and with the pin ``dec_valid`` removed, and a copy of the script with a 5 s session limit
     - the moved arc reported as pessimistic by 24.5 ps where the good model is optimistic by 25.5 ps, ``MODEL COMPARE FAIL: the SS model session stopped: ... ports of the block without a pin in the model: dec_valid``, and ``MODEL COMPARE FAIL: the SS flat session timed out``. The good views fail as well, so the moved arc shows only that the fault is read
   * - ``scripts/model_compare`` with the max and min models of commit efa5c15
     - views written by that commit from the tree database ``4_1_cts.odb`` of ``signoff-9``, with parasitics estimated from placement, and a copy of their ``rdch_ss.lib`` with the setup arcs of ``fmt_read_gate`` moved by 50 ps
     - the good views: ``MODEL COMPARE FAIL: 6 faults at SS and FF (optimistic 6)``, all on ``scan_out[13]`` to ``scan_out[15]``; the copy: ``MODEL COMPARE FAIL: 7 faults at SS and FF (optimistic 6, pessimistic 1)`` with ``SS fmt_read_gate setup: model 325.3 ps, block 375.3 ps, pessimistic by 50.0 ps``
   * - ``flow/timing_model.tcl``, the arcs moved to the block's timing
     - a copy of ``constraints/rdch_common.sdc`` without ``set_load`` on the outputs, on the same tree database
     - ``[ERROR FLW-0225] The arcs of rdch_ss.lib could not be moved: the clock-to-output table cell_rise of apb_pready does not read as one row over the load``, the model as written set aside as ``rdch_ss.lib.bad``, exit 1

The clean clone of commit 762cb16 then ran ``.ci/run`` with an empty home folder in 23 minutes: lock, design, bench and mutants passed, the latency report passed, the floorplan check gave 58 passed and 0 failed after global placement, and the early sign-off run ended in SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing.

The clean clone of commit be2fd62 ran ``.ci/run`` with an empty home folder in 30 minutes, with a detailed route running beside it: lock, design, bench, mutants and coverage passed, the latency report passed, the floorplan and chain check gave 64 passed and 0 failed after global placement, and the early sign-off run ended in SIGNOFF PARTIAL with its five checks passing.

The clean clone of commit bc43b8b ran ``.ci/run`` with an empty home folder in 25 minutes, beside an 8-thread ECO route: lock (not applicable there), design, bench, mutants and coverage passed, the latency report passed, the floorplan and chain check gave 64 passed and 0 failed, and the early sign-off run ended in SIGNOFF PARTIAL with its four checks passing.

The clean clone of commit 73f7511 ran ``.ci/run`` with an empty home folder in 25 minutes, alone on the machine: design, bench, mutants and coverage passed (lock not applicable there), the latency report passed, the floorplan and chain check gave 64 passed and 0 failed with the chains ending on their ``scan_en`` gates, and the early sign-off run ended in SIGNOFF PARTIAL with its four checks passing.

The clean clone of commit 6a867b7 ran ``.ci/run`` with an empty home folder and a bare environment in 25 minutes, alone on the machine: lock (not applicable there), design, bench, mutants and coverage passed, the latency report passed, the floorplan and chain check gave 64 passed and 0 failed after global placement, and the early sign-off run ended in SIGNOFF PARTIAL with its four checks passing.

The clean clone of commit 54b93be ran ``.ci/run`` with an empty home folder and a bare environment in 21 minutes (1,277 s), with the parallel ``make ci`` and a flow of another clone in its tree repair beside it: design, bench, mutants and coverage passed (lock not applicable there), the latency report passed, the floorplan and chain check passed after global placement, and the early sign-off run ended in SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing.
