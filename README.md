# rdch

rdch is the detection front end of a two-reader (TDMR) hard-disk read channel.
Each cycle it takes one 7-bit sample from each reader, recovers gain, offset and timing per reader with 6-tap, 32-phase interpolators, combines both readers in a two-input adaptive equalizer (sign-sign LMS), and runs an 8-state noise-predictive soft-output detector whose backward pass uses three rotating 128x64 SRAMs.
It hands one hard decision with a 6-bit sign-magnitude reliability per cycle to the LDPC decoder at a fixed latency of 401 cycles, finds the sync mark jointly on both readers, keeps the last 2,048 cycles of samples in four 256x32 SRAMs for replay, and has an APB register file on its own clock.
It is built flat on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with `EQ_TAPS` = 8.

![routed rdch](runs/routed.png)

The picture shows M2 to M7 of the routed design of run `signoff-5` (the sample-buffer SRAMs of both readers on the west edge, the traceback SRAMs in the east column, the grid's M5 and M6 straps across the core and denser over the SRAMs).

## RTL freeze

The RTL is frozen at commit 00db2ef, at `EQ_TAPS` = 8. Any later change to `rtl/` needs a reason from a report, a review finding or a failing test, named in its commit.
The floorplan derived this outline from 53% utilization at the freeze, and keeps it since commit 18c3424 (`RDCH_DIE_WIDTH` and `RDCH_DIE_HEIGHT` in `flow/stages.mk`):

| figure | value |
|---|---|
| core | 177.12 x 110.70 um |
| die (width x height) | 179.28 x 112.86 um |
| die_area_um2 | 20,233.54 |

Commit aeab73e changed the RTL after the freeze, each change for a report of run `signoff-2`: `u_npbm.first` became a packed array (the rtl check could not pair its registers), and the ACS comparisons moved into the best-state stage (the stage-slack report), with the same latency.
Before the outline was frozen in the flow, the floorplan derived a slightly smaller outline from the smaller netlist in run `signoff-4` (die 178.90 x 112.59 um). Run `signoff-5` builds the frozen die, at 52.6% utilization for this netlist.

## Targets against measured figures

The figures come from run `signoff-5`: `make signoff NUM_CORES=8` from a clean checkout of commit d4e763a (new power grid, frozen outline), whose first sign-off failed on four V7 enclosure markers; commit 6a867b7 added the via repair stage, and `make signoff` ran again in the same clone from Vt recovery on. Its verdict is `SIGNOFF PASS rdch: 27 passed`. The RTL is that of aeab73e, and the flow that of 6a867b7, as at the current commit. Details are in `runs/signoff_5.rst`.

| target | limit | measured | source |
|---|---|---|---|
| bench throughput (`bench_bits_per_kcycle`) | at least 1000 | 1000 | `signoff-5` |
| coverage | 90% of lines and branches | 99.9% of lines, 99.5% of branches | `signoff-5` |
| mutants (30 over all, 20 in control) | 85% and 70% caught | 96.7% and 95.0% | `signoff-5` |
| timing loop, sample to phase update | at most 15 edges | 13 / 14 / 15 at the newest, middle and oldest offset, on the routed netlist | `signoff-5`, `scripts/loop_latency.py` |
| cells (synthesized, without buffers and ties) | about 48,000 | 54,097 at `EQ_TAPS` = 8 (64,517 placed with buffers, hold buffers and the tree) | `signoff-5` |
| utilization at the floorplan | 53% | 52.6% in the frozen outline (56.7% routed) | `signoff-5` |
| setup at SS, 5% OCV, 30 ps uncertainty | slack at least 0 | +15.1 ps (TT +191.4, FF +258.8), extracted | `signoff-5` |
| hold at SS, TT and FF | slack at least 0 | SS +23.2, TT +12.0, FF +5.8 ps | `signoff-5` |
| clock slew at TT | at most 60 ps | 22.3 ps | `signoff-5` |
| clock skew, latency at SS | sign-off's limits | 42.1 ps, 337 ps | `signoff-5` |
| global route overflow | none | none | `signoff-5` |
| detailed route, DRC, LVS | no violation | 0 router markers; 0 DRC violations in the deck's 44 sampled windows (and in two more draws); LVS passes | `signoff-5` |
| power at TT on the workload | | 66.6 mW (SRAMs 44.0 mW, leakage 1.0 mW) | `signoff-5` |
| static IR drop | at most 3% per rail | 0.87% on VDD, 1.14% on VSS, at the SOVA SRAMs | `signoff-5` |
| stage balance (loop and equalizer stages) | 0 to 80 ps at SS, routed | 2 of 40 outside: error history 235.9, early decision 222.1 ps; the others 15.3 to 78.9 ps (path metrics 78.9) | `signoff-5`, `scripts/stage_slack` |
| SLVT share | at most 32% | 4.4% of logic cells (LVT 40.0%, RVT 55.6% after Vt recovery) | `signoff-5`, `scripts/cell_report` |
| scan chains | 16, balanced, one clock each, shift passes | 13 on clk of 415 to 416 flops, 3 on pclk of 314 to 315; shift passes through all 16 on `6_final.v` | `signoff-5`, `scripts/scan_shift` |
| four-state reset simulation | no control output unknown after reset | passes on the RTL and the synthesized netlist | `signoff-5` |

## What is closed and what is open

Closed:
- Specification, interface and review table in `doc/`, with the Python model in `model/` bit-exact with the RTL at every port in every cycle.
- Full RTL of every unit in `rtl/`, each with a unit test against its model in `tests/unit/`. The RTL is frozen, with the two changes of aeab73e named above.
- The top-level testbench `tb/rdch_tb.sv`: eleven runs generated by `model/generate.py` into `tests/cases/`.
- Constraints for modes `func` and `shift`, with the scan ports timed by the clock of their chain, and crossing entries for both handshakes, both resets and the held words.
- The flow from synthesis to GDS: the frozen outline, macros, pins, M7 reservation, power grid to M9, taps, scan flop swap, sixteen scan chains stitched by location and gated by `scan_en` at their ends, clock trees on M5 wire RC with a leaf of its own for each SRAM, setup and hold repair at both corners, global route, detailed route, Vt recovery and via repair on the routed database, fill, extraction, GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and SDC by mode.
- Run `signoff-5` from a clean checkout: SIGNOFF PASS, with static IR drop at 0.87% and 1.14% after the new grid (4.33% and 5.73% in `signoff-4`), and its figures recorded in `runs/signoff.csv`.
- The project's own checks: floorplan and chain check in CI, scan shift through every chain, four-state reset simulation, stage slack, clock latency and skew, utilization and Vt shares, loop count on the netlist, the frozen outline and the via repair's enclosure check.

Open (each also in `signoff/pending` where it is a target):
- Stage balance: 2 of 40 stages lie over 80 ps. The error history only registers the error for the older prediction term, so its stage is one adder (235.9 ps of slack). The early decision's stage (comparisons, best state and its bit) has 222.1 ps. Moving work into either would change the loop count or the detector's latency, which needs a change of the RTL and the model.
- Cell count 54,097 at `EQ_TAPS` = 8 against about 48,000.
- pdngen trims each M7 strap to the last strap it joins, which left the M7-M8 arrays on the north VSS strap without enclosure. The via repair stage mends them on the routed database; `flow/pdn.tcl` itself is unchanged, because a change there reruns every stage from the grid on.
- DRC as run by sign-off covers 44 of the die's 216 windows a draw; three draws passed, and the other windows were not run.
- Detailed routing takes about 100 minutes at 12 threads, most of it in the first two passes on M2 end-of-line markers.
- Two survivors in the mutant draw, both argued unreachable (see `doc/verification.rst`).
- The sync run's own check in the generator finds one false mark on plain data, because a 32-position correlator sits only about three standard deviations above random data.
- The front end's model shows two limits of the timing loop: a 0.4-sample phase step in the weak direction slips one bit, and acquisition can settle 0.65 sample off the window centre, so the specification states a residual frequency error of 20 ppm over the 40,000-cycle gate.
- Only reader 1 lagging by 0.3 T is tested; a lead and the limits of the readers' alignment are not.
- `scan_en` is held by case analysis in both sign-off modes, so its own paths to the scan flops and clock gates are timed in neither.
- The locked planned size (`cells = 96000` in `signoff/rdch.limits.toml`) is twice the requirements' 48,000 cells. It is kept as locked and listed under the project's own key in `signoff/pending`.

## Test

    make ci

runs the lock, design, bench, mutant and coverage checks of `signoff` (the project's sign-off command, which must be installed), the loop latency report, the flow from synthesis through global placement with the scan chains, `signoff run --early` on the placed database, and the floorplan and scan check. It took 25 minutes on this machine from a clean clone with an empty HOME (commit 6a867b7, alone on the machine). `.ci/run` installs what these use and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` (to the routed, filled and extracted database), `make gds`, `make views`, `make reports`, `make scan-shift`, `make reset-sim`, `make signoff` (all of them and `signoff run`), `make latency`, `make vectors` (regenerates `tests/cases/`, about four minutes).

Tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with NumPy, and `signoff`.
