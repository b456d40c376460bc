# rdch

rdch is the detection front end of a two-reader (TDMR) hard-disk read channel.
Each cycle it takes one 7-bit sample from each reader, recovers gain, offset and timing per reader with 6-tap, 32-phase interpolators, combines both readers in a two-input adaptive equalizer (sign-sign LMS), and runs an 8-state noise-predictive soft-output detector whose backward pass uses three rotating 128x64 SRAMs.
It hands one hard decision with a 6-bit sign-magnitude reliability per cycle to the LDPC decoder at a fixed latency of 401 cycles, finds the sync mark jointly on both readers, keeps the last 2,048 cycles of samples in four 256x32 SRAMs for replay, and has an APB register file on its own clock.
It is built flat on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with `EQ_TAPS` = 8.

![rdch floorplan by unit](runs/floorplan_units.png)

The picture shows the die of the closing run `signoff-9` with its seven SRAMs and the standard cells coloured by unit (`make unit-picture`): the sample-buffer SRAMs on the west edge with the front ends and the equalizer beside them, the branch metrics and ACS in the middle, and the backward pass in the south-east next to its SRAMs in the east column. The routed picture is `runs/routed.png`.

## RTL freeze

The RTL was frozen at commit 00db2ef, at `EQ_TAPS` = 8. Every later change to `rtl/` names the report, review finding or failing test that is its reason in its commit:

| commit | change | reason |
|---|---|---|
| aeab73e | `u_npbm.first` a packed array; the ACS comparisons moved into the best-state stage | rtl check of `signoff-2`; stage-slack report of `signoff-2` |
| 7d1a56d | TED's newest term formed from `early_next` in the best-state stage; a merged prediction bank in the detector | stage-slack report of `signoff-5` (early decision 222.1 ps, error history 235.9 ps) |
| 306bf91 | merged bank split again into `first`, `history` and the copy `second` | tree repair of `closing-a` (-166 ps) |
| 5a3f79b | detector terms back to the bank of bare errors of `signoff-5`; the TED move kept | `first` and `history` at -146 and -150 ps after placement in `signoff-6` |
| 6d219d0 | the borrow out of the two low bits of each pairwise metric comparison registered in the ACS stage (`u_acs.low_borrow`) | stage-slack report of `signoff-7` (path metrics 117.1 ps, with the ACS word and relative metrics binding the shared logic at 16.3 and 18.6 ps) |

Each keeps every cycle count (loop 13, 14 and 15 edges, detector 401 cycles) and the model bit-exact.
The floorplan keeps the outline frozen with the RTL since commit 18c3424 (`RDCH_DIE_WIDTH` and `RDCH_DIE_HEIGHT` in `flow/stages.mk`): a core of 177.12 x 110.70 um in a die of 179.28 x 112.86 um (20,233.54 um2, the `die_area_um2` goal).

## Targets against measured figures

The routed figures come from the closing run `signoff-9`: `make signoff NUM_CORES=8` in a clean clone of commit e67865f on a new machine, every stage run once, brought during detailed routing to commit ae98590, whose changes (the timing models and their comparison) only the views and the model comparison read. It repeated the earlier run `signoff-8` (RTL of 6d219d0, flow of 418f788) to the digit in every stage and sign-off figure. Its sign-off ends in `SIGNOFF PASS rdch: 27 passed` (`runs/signoff_9.rst`). Its reports from the routed design are committed as generated text: `runs/reports/stage_slack_signoff9_routed.txt`, `runs/reports/loop_latency_signoff9.txt`, `runs/reports/detector_latency_signoff9.txt` and `runs/reports/model_compare_signoff9.txt`.

| target | limit | measured | source |
|---|---|---|---|
| bench throughput (`bench_bits_per_kcycle`) | at least 1000 | 1000 over twelve runs | `signoff-9` |
| coverage | 90% of lines and branches | 99.9% of lines, 99.5% of branches | `signoff-9` |
| mutants (30 over all, 20 in control) | 85% and 70% caught | 96.7% and 95.0% (survivors 31 and 107) | `signoff-9` |
| timing loop, sample to phase update | at most 15 edges | 13 / 14 / 15 at the newest, middle and oldest offset, on the routed netlist | `signoff-9`, `runs/reports/loop_latency_signoff9.txt` |
| detector latency | 401 cycles | 401 for the first and the last data bit on the routed netlist, and cycle-exact against the model in every bench and gate-level run | `signoff-9`, `runs/reports/detector_latency_signoff9.txt` |
| cells (synthesized, without buffers and ties) | about 48,000 (corrected plan about 54,100, ceiling 108,000) | 53,859 at `EQ_TAPS` = 8 (63,443 placed with buffers, hold buffers and the tree) | `signoff-9` |
| die area | at most 20,234 um2 | 20,233.54 um2 (179.28 x 112.86 um) | `signoff-9` |
| utilization at the floorplan | 53% | 52.5% in the frozen outline (56.4% routed) | `signoff-9` |
| setup at SS, 5% OCV, 30 ps uncertainty | slack at least 0 | +0.8 ps (TT +228.4, FF +280.1), extracted | `signoff-9` |
| hold at SS, TT and FF | slack at least 0 | SS +25.6, TT +15.7, FF +8.5 ps | `signoff-9` |
| clock slew at TT | at most 60 ps | 21.7 ps | `signoff-9` |
| clock skew, latency at SS | sign-off's limits | 48.7 ps, 318 ps | `signoff-9` |
| global route overflow | none | none | `signoff-9` |
| detailed route, DRC, LVS | no violation | 0 router markers; 0 DRC violations in three draws of 44 of the 216 windows (the sign-off's and seeds 2 and 3); LVS passes | `signoff-9` |
| power at TT on the workload | | 66.6 mW (SRAMs 44.0 mW, leakage 1.0 mW) | `signoff-9` |
| static IR drop | at most 3% per rail | 1.13% (7.9 mV) on the worst rail | `signoff-9` |
| stage balance (loop and equalizer stages) | 0 to 80 ps at SS, routed | 2 of 41 outside: error history 121.4 ps and early decision of reader 1 82.5 ps; path metrics 25.4 ps (117.1 in `signoff-7`); the others 0.8 to 80 ps | `signoff-9`, `runs/reports/stage_slack_signoff9_routed.txt` |
| SLVT share | at most 32% | 5.5% of logic cells (LVT 40.8%, RVT 53.7% after Vt recovery) | `signoff-9`, `scripts/cell_report` |
| scan chains | 16, balanced, one clock each, shift passes | 13 on clk of 417 to 418 flops, 3 on pclk of 314 to 315; shift passes through all 16 on `6_final.v` | `signoff-9`, `scripts/scan_shift` |
| four-state reset simulation | no control output unknown after reset | passes on the RTL and the synthesized netlist | `signoff-9` |

The cell count of the requirements is an estimate. `EQ_TAPS` = 8 is the smallest accepted size, and the syntheses of runs `eq_taps` and `signoff-5` put the branch metrics and the front ends over their shares with the function unchanged, so the specification corrects the planned size to about 54,100 logic cells. `signoff/rdch.limits.toml` holds a ceiling of 108,000 cells.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and review table in `doc/`, with the Python model in `model/` bit-exact with the RTL at every port in every cycle.
- Full RTL of every unit in `rtl/`, each with a unit test against its model in `tests/unit/`.
- The top-level testbench `tb/rdch_tb.sv`: twelve runs generated by `model/generate.py` into `tests/cases/`, among them `align`, with reader 1 0.3 T ahead of and 0.3 T behind reader 0 (the two ends of the interface's alignment; both pass, also in the gate-level runs of `signoff-8` and `signoff-9`).
- Constraints for modes `func` and `shift`, with the scan ports timed by the clock of their chain, `scan_en` held in `func` and timed in `shift` (against `clk`, and bounded by the shift period into `pclk`), and crossing entries for both handshakes, both resets in both modes and the held words.
- The flow from synthesis to GDS: the frozen outline, macros, pins, M7 reservation, a power grid to M9 whose M7-M8 arrays are checked at the grid stage (no repair after routing), taps, scan flop swap, sixteen scan chains stitched by location and gated by `scan_en` at their ends, clock trees on M5 wire RC with a leaf of its own for each SRAM, setup and hold repair at both corners, global route, detailed route, Vt recovery, fill, extraction, GDS, LEF abstract, Liberty max and min models at SS and FF with the block's OCV in their arcs, netlist, SPEF and SDC by mode.
- The closing run `signoff-9` from a clean clone, every stage once: `SIGNOFF PASS` with 27 checks, the latency report (13, 14 and 15 edges) and the detector latency (401 cycles) on the routed netlist, scan shift through all sixteen chains, and the reset simulation. It repeated `signoff-8` to the digit.
- The project's own checks: floorplan and chain check in CI, scan shift through every chain, four-state reset simulation, stage slack, clock latency and skew, utilization and Vt shares, loop count and detector latency on the netlist, the model comparison, the frozen outline, the grid's array check, the views' SDC check and the unit picture.
- Stage balance of the path metrics and of the early decision of reader 0: the TED's newest term comes from the unregistered decision inside the best-state stage (7d1a56d), and the low bits of the pairwise comparisons are formed in the ACS stage (6d219d0), so the path metrics read 25.4 ps and the early decision of reader 0 52.2 ps in `signoff-8` and `signoff-9` (117.1 and 45.2 in `signoff-7`, 78.9 and 222.1 in `signoff-5`).
- The timing models: `write_timing_model` leaves out the OCV derates and writes one clock-to-output arc per output, so `flow/timing_model.tcl` moves the arcs to the block's derated timing and writes a max and a min model per corner. In `signoff-9` they agree with the block's own port timing within 0.01 ps on 324 of the 330 checks of each corner, against 660 faults in `signoff-8` (`runs/reports/model_compare_signoff9.txt`); the six left are listed below.

Open (each also in `signoff/pending` where it is a target or a check):
- Stage balance, error history: 121.4 ps in `signoff-9`, where its worst path is the bank's synchronous reset. Three ways of moving the older prediction products into its bank were tried, and each was slower than the clock (`runs/closing_a.rst`): a merged prediction bank (run `closing-a`, -166 ps after the tree's repair), a history bank with a copy (run `signoff-6`, -150 ps at placement and -97 ps in the tree's repair), and a history bank with error adders of its own (-98 ps at synthesis). The 44 error bits cannot drive the older products beside the newer ones within a cycle, so the bank stays one adder deep.
- Stage balance, early decision of reader 1: 82.5 ps in `signoff-9`, 2.5 ps over the window, because the comparison split that brought the path metrics in also took two carry steps out of this stage. Three attempts trade this stage against the path metrics: the TED's newest term in the best-state stage (`signoff-7`: path metrics 117.1 ps over), the split of two bits (`signoff-8` and `signoff-9`: reader 1 82.5 ps), and a split of one bit (run `split-trial`, `runs/split_trial.rst`), which put both early decisions further out when judged after Vt recovery on the global route (82.5 and 89.8 ps against 44.9 and 63.5 for two bits). It stays at its best figure, 82.5 ps.
- Setup at SS has 0.8 ps of slack in `signoff-9` (as in `signoff-8`), against 15.0 ps in `signoff-7`: detailed routing ended at +0.75 ps on the flow's extraction after global route had left seven endpoints of the newer prediction term (`u_npbm.first`) under 0.
- The model comparison fails on six checks in `signoff-9`: the setup of `scan_out[13]` to `scan_out[15]` from `scan_en`, 181.7 ps optimistic at SS and 109.2 ps at FF. The path crosses from `clk` to `pclk` under `set_max_delay -ignore_clock_latency`, which drops the reference register's clock arrival from the output budget in the block, while the model's top keeps a fixed budget. It exists only with `scan_en` free in mode `func`. The outputs agree with the block by construction, since their arcs are set from its arrivals at the SDC's load.
- DRC as run by sign-off covers 44 of the die's 216 windows a draw. Three draws on the layout of `signoff-9` passed (its sign-off and `--seed 2` and `--seed 3`), as three did on that of `signoff-8`; the check does not list its windows and the draws may overlap, so at least 84 windows were not checked.
- Detailed routing takes 95 to 140 minutes at 12 threads (95 in `signoff-9`), most of it in the first three passes on M2 end-of-line markers.
- Two survivors in the mutant draw (31 and 107), both argued unreachable in `doc/verification.rst`.
- The sync run's own check in the generator finds one false mark on plain data, because a 32-position correlator sits only about three standard deviations above random data. Firmware must close the search window soon after the expected mark (`doc/integration.rst`).
- The front end's model shows two limits of the timing loop: a 0.4-sample phase step in the weak direction slips one bit, and acquisition can settle 0.65 sample off the window centre, so the specification states a residual frequency error of 20 ppm over the 40,000-cycle gate.
- In `align` the lead sector has 60 errors in 9,522 bits against none in the lag sector; trials in the model tie the count to where both readers sample between converter samples rather than to the lead (`doc/verification.rst`).
- The hold of `scan_en` at the `pclk` registers falls under the crossing's hold exception in shift mode, and the flow does not repair it.
- CI took 1,338 s in its own run of commit e67865f against an aim of 20 minutes, while a rehearsal of commit bbfaccf alone on the machine took 1,083 s (`runs/ci_time.rst`).

## Release

Release 1.0 is commit e7b1f3f. Its figures are those of the closing run `signoff-9` (`runs/signoff_9.rst`): its RTL, constraints and flow are those of commit e67865f, its views and model comparison those of ae98590, and the commits after ae98590 change only documents and run records.

`signoff run signoff/rdch.toml --release` was not run, because `signoff/pending` still holds three rows, and the release bars need it empty. Release 1.0 is named with them open:
- `stage_slack`: the error history (121.4 ps) and the early decision of reader 1 (82.5 ps) lie over the 0 to 80 ps window, each with three attempts recorded. The requirements end the job only when this report meets its target, so the block does not meet that target in this release.
- `model_compare`: six setup checks of the chain ends `scan_out[13]` to `scan_out[15]` from `scan_en`, in mode `func` with `scan_en` free only.
- `sync_false_mark`: the sync run's own check finds one false mark on plain data; firmware must close the search window soon after the expected mark.

The other open items above are limits of the release as well.

## Test

    make ci

runs the lock, design, bench, mutant and coverage checks of `signoff` (the project's sign-off command, which must be installed) and the loop latency report beside synthesis, then the flow through global placement with the scan chains, and then `signoff run --early` on the placed database beside the floorplan and scan check. It took 18 minutes (1,083 s) in a rehearsal from a clean clone with an empty HOME on commit bbfaccf, alone on the machine, and 22 minutes (1,338 s) in CI's own run of commit e67865f (`runs/ci_time.rst`). `.ci/run` installs what these use and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` (to the routed, filled and extracted database), `make gds`, `make views` (LEF abstract, Liberty max and min models at SS and FF, netlist, SPEF at both corners and SDC for `func` and `shift` under `build/views/`, see `doc/integration.rst`), `make reports` (stage slack, clock, cells, loop latency and detector latency), `make model-compare`, `make scan-shift`, `make reset-sim`, `make signoff` (all of them and `signoff run`), `make latency`, `make unit-picture`, `make vectors` (regenerates `tests/cases/`, about four minutes).

Tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with NumPy, and `signoff`.
