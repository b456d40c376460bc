# rdch

rdch is the detection front end of a two-reader (TDMR) hard-disk read channel.
Each cycle it takes one 7-bit sample from each reader, recovers gain, offset and timing per reader with 6-tap, 32-phase interpolators, combines both readers in a two-input adaptive equalizer (sign-sign LMS), and runs an 8-state noise-predictive soft-output detector whose backward pass uses three rotating 128x64 SRAMs.
It hands one hard decision with a 6-bit sign-magnitude reliability per cycle to the LDPC decoder at a fixed latency of 401 cycles, finds the sync mark jointly on both readers, keeps the last 2,048 cycles of samples in four 256x32 SRAMs for replay, and has an APB register file on its own clock.
It is built flat on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with `EQ_TAPS` = 8.

![routed rdch](runs/routed.png)

The picture shows M2 to M7 of the routed design of run `signoff-4` (the sample-buffer SRAMs of both readers on the west edge, the traceback SRAMs in the east column, the grid's M7 straps across the core).

## RTL freeze

The RTL is frozen at commit 00db2ef, at `EQ_TAPS` = 8. Any later change to `rtl/` needs a reason from a report, a review finding or a failing test, named in its commit.
The floorplan derives this outline from 53% utilization:

| figure | value |
|---|---|
| core | 177.12 x 110.70 um |
| die (width x height) | 179.28 x 112.86 um |
| die_area_um2 | 20,233.54 |

Commit aeab73e changed the RTL after the freeze, each change for a report of run `signoff-2`: `u_npbm.first` became a packed array (the rtl check could not pair its registers), and the ACS comparisons moved into the best-state stage (the stage-slack report), with the same latency.
The floorplan derived a slightly smaller outline from the smaller netlist: core 176.74 x 110.43 um, die 178.90 x 112.59 um, `die_area_um2` 20,142.58 (run `signoff-4`). The flow should keep the frozen outline, and this is open.

## Targets against measured figures

The figures come from run `signoff-4`: `make signoff NUM_CORES=8` from a clean checkout of commit aeab73e, with commit ee18af7 (fill, views, reports and the chain check, no input of an earlier stage) taken in while it routed, and the sign-off step run again after commit bd820ff had removed the pending rows that no longer failed. Its verdict is `SIGNOFF OPEN rdch (not signed off): 26 passed; open: ir`, so static IR drop is the one check that is not met. The flow and RTL of the current commit are those of `signoff-4`. Details are in `runs/signoff_4.rst`.

| target | limit | measured | source |
|---|---|---|---|
| bench throughput (`bench_bits_per_kcycle`) | at least 1000 | 1000 | `signoff-4` |
| coverage | 90% of lines and branches | 99.9% of lines, 99.5% of branches | `signoff-4` |
| mutants (30 over all, 20 in control) | 85% and 70% caught | 96.7% and 95.0% | `signoff-4` |
| timing loop, sample to phase update | at most 15 edges | 13 / 14 / 15 at the newest, middle and oldest offset, on the routed netlist | `signoff-4`, `scripts/loop_latency.py` |
| cells (synthesized, without buffers and ties) | about 48,000 | 54,097 at `EQ_TAPS` = 8 (64,801 placed with buffers, hold buffers and the tree) | `signoff-4` |
| utilization at the floorplan | 53% | 52.8% (57.1% routed) | `signoff-4` |
| setup at SS, 5% OCV, 30 ps uncertainty | slack at least 0 | +15.0 ps (TT +205.1, FF +266.8), extracted | `signoff-4` |
| hold at SS, TT and FF | slack at least 0 | SS +17.3, TT +13.4, FF +6.5 ps | `signoff-4` |
| clock slew at TT | at most 60 ps | 20.5 ps | `signoff-4` |
| clock skew, latency at SS | sign-off's limits | 47.4 ps, 343 ps | `signoff-4` |
| global route overflow | none | none | `signoff-4` |
| detailed route, DRC, LVS | no violation | 0 router markers, 0 DRC violations, LVS passes | `signoff-4` |
| power at TT on the workload | | 66.7 mW (SRAMs 44.0 mW, leakage 1.0 mW) | `signoff-4` |
| static IR drop | at most 3% per rail | 4.33% on VDD, 5.73% on VSS, at the SOVA SRAMs | `signoff-4` |
| stage balance (loop and equalizer stages) | 0 to 80 ps at SS, routed | 3 of 40 outside: error history 225.6, path metrics 97.4, early decision 231.7 ps; the others 15.0 to 29.8 ps | `signoff-4`, `scripts/stage_slack` |
| SLVT share | at most 32% | 4.4% of logic cells (LVT 40.5%, RVT 55.2% after Vt recovery) | `signoff-4`, `scripts/cell_report` |
| scan chains | 16, balanced, one clock each, shift passes | 13 on clk of 415 to 416 flops, 3 on pclk of 314 to 315; shift passes through all 16 on `6_final.v` | `signoff-4`, `scripts/scan_shift` |
| four-state reset simulation | no control output unknown after reset | passes on the RTL and the synthesized netlist | `signoff-4` |

## What is closed and what is open

Closed:
- Specification, interface and review table in `doc/`, with the Python model in `model/` bit-exact with the RTL at every port in every cycle.
- Full RTL of every unit in `rtl/`, each with a unit test against its model in `tests/unit/`. The RTL is frozen, with the two changes of aeab73e named above.
- The top-level testbench `tb/rdch_tb.sv`: eleven runs generated by `model/generate.py` into `tests/cases/`.
- Constraints for modes `func` and `shift`, with the scan ports timed by the clock of their chain, and crossing entries for both handshakes, both resets and the held words.
- The flow from synthesis to GDS: floorplan, macros, pins, M7 reservation, power grid to M9, taps, scan flop swap, sixteen scan chains stitched by location and gated by `scan_en` at their ends, clock trees on M5 wire RC with a leaf of its own for each SRAM, setup and hold repair at both corners, global route, detailed route, Vt recovery on the routed database, fill, extraction, GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and SDC by mode.
- Run `signoff-4` from a clean checkout: every sign-off check passes except static IR drop, and its figures are recorded in `runs/signoff.csv`.
- The project's own checks: floorplan and chain check in CI, scan shift through every chain, four-state reset simulation, stage slack, clock latency and skew, utilization and Vt shares, loop count on the netlist.

Open (each also in `signoff/pending`):
- Static IR drop is 4.33% on VDD and 5.73% on VSS against 3%, at the SOVA SRAMs of the east column. The grid's M8 and M9 pairs leave about 16 um along the north edge and 17 um along the east edge without a top strap, and the SRAMs' M4 bars reach M8 only through thin M5 and M7 straps. A trial with one more pair on each top layer still read 3.3% and 3.8%, so `flow/pdn.tcl` needs the edge pairs and denser straps over the macros, and then a full run.
- Stage balance: 3 of 40 stages lie over 80 ps. The error history registers the error only, and its worst path is the synchronous reset. The path metrics are 17 ps over. The early decision's stage (comparisons, best state and its bit) is 232 ps short of the period. Moving work between these stages would change the loop count or the detector's latency.
- The outline moved by 0.4% with the RTL changes after the freeze, because the floorplan derives it from the synthesized area.
- Cell count 54,097 at `EQ_TAPS` = 8 against about 48,000.
- Detailed routing takes about 100 minutes at 12 threads, most of it in the first two passes on M2 end-of-line markers.
- Two survivors in the mutant draw, both argued unreachable (see `doc/verification.rst`).
- The sync run's own check in the generator finds one false mark on plain data, because a 32-position correlator sits only about three standard deviations above random data.
- The front end's model shows two limits of the timing loop: a 0.4-sample phase step in the weak direction slips one bit, and acquisition can settle 0.65 sample off the window centre, so the specification states a residual frequency error of 20 ppm over the 40,000-cycle gate.
- Only reader 1 lagging by 0.3 T is tested; a lead and the limits of the readers' alignment are not.
- `scan_en` is held by case analysis in both sign-off modes, so its own paths to the scan flops and clock gates are timed in neither.
- The locked planned size (`cells = 96000` in `signoff/rdch.limits.toml`) is twice the requirements' 48,000 cells. It is kept as locked and listed under the project's own key in `signoff/pending`.

## Test

    make ci

runs the lock, design, bench, mutant and coverage checks of `signoff` (the project's sign-off command, which must be installed), the loop latency report, the flow from synthesis through global placement with the scan chains, `signoff run --early` on the placed database, and the floorplan and scan check. It took 25 minutes on this machine from a clean clone with an empty HOME (commit 73f7511, alone on the machine). `.ci/run` installs what these use and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` (to the routed, filled and extracted database), `make gds`, `make views`, `make reports`, `make scan-shift`, `make reset-sim`, `make signoff` (all of them and `signoff run`), `make latency`, `make vectors` (regenerates `tests/cases/`, about four minutes).

Tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with NumPy, and `signoff`.
