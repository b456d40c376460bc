# rdch

rdch is the detection front end of a two-reader (TDMR) hard-disk read channel.
Each cycle it takes one 7-bit sample from each reader, recovers gain, offset and timing per reader with 6-tap, 32-phase interpolators, combines both readers in a two-input adaptive equalizer (sign-sign LMS), and runs an 8-state noise-predictive soft-output detector whose backward pass uses three rotating 128x64 SRAMs.
It hands one hard decision with a 6-bit sign-magnitude reliability per cycle to the LDPC decoder at a fixed latency of 401 cycles, finds the sync mark jointly on both readers, keeps the last 2,048 cycles of samples in four 256x32 SRAMs for replay, and has an APB register file on its own clock.
It is built flat on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with `EQ_TAPS` = 8.

![rdch floorplan by unit](runs/floorplan_units.png)

The picture shows the die of the closing run `signoff-12` with its seven SRAMs and the standard cells coloured by unit (`make unit-picture`): the sample-buffer SRAMs on the west edge with the front ends and the equalizer beside them, the branch metrics and ACS in the middle, and the backward pass in the south-east next to its SRAMs in the east column. The routed picture is `runs/routed.png`.

## RTL freeze

The RTL was frozen at commit 00db2ef, at `EQ_TAPS` = 8. Every later change to `rtl/` names the report, review finding or failing test that is its reason in its commit:

| commit | change | reason |
|---|---|---|
| aeab73e | `u_npbm.first` a packed array; the ACS comparisons moved into the best-state stage | rtl check of `signoff-2`; stage-slack report of `signoff-2` |
| 7d1a56d | TED's newest term formed from `early_next` in the best-state stage; a merged prediction bank in the detector | stage-slack report of `signoff-5` (early decision 222.1 ps, error history 235.9 ps) |
| 306bf91 | merged bank split again into `first`, `history` and the copy `second` | tree repair of `closing-a` (-166 ps) |
| 5a3f79b | detector terms back to the bank of bare errors of `signoff-5`; the TED move kept | `first` and `history` at -146 and -150 ps after placement in `signoff-6` |
| 6d219d0 | the borrow out of the two low bits of each pairwise metric comparison registered in the ACS stage (`u_acs.low_borrow`) | stage-slack report of `signoff-7` (path metrics 117.1 ps, with the ACS word and relative metrics binding the shared logic at 16.3 and 18.6 ps) |
| 1d5e480 | sector control: a rise aborts only a replay that runs or whose last sample is still in `replay_sample`; `rst` leaves the gate input registers high; a rise starts a sector only with `configured` already 1 in its cycle | the replay-end cases of run `replay` and the held-gate cases of run `reset_clk` (1b8007f), which fail on the RTL before it: a miss or detection in a replay's last run cycle was lost to a rise, and a gate held through a clk reset started a sector |
| 77d2b33 | `replaying` and `replay_valid` declared ahead of the abort term | the reset simulation of run `signoff-10`, which Icarus could not compile |

Each keeps every cycle count (loop 13, 14 and 15 edges, detector 401 cycles) and the model bit-exact, and the last changes the sector control's behaviour at the ports with the model and the specification.
The floorplan keeps the outline frozen with the RTL since commit 18c3424 (`RDCH_DIE_WIDTH` and `RDCH_DIE_HEIGHT` in `flow/stages.mk`): a core of 177.12 x 110.70 um in a die of 179.28 x 112.86 um (20,233.54 um2, the `die_area_um2` goal).

## Targets against measured figures

The routed figures come from the closing run `signoff-12`: `make signoff NUM_CORES=8` at commit c2a7c83, with the RTL of 77d2b33 (the sector control's abort and gate-reset mend). Its stages from synthesis to the tree's repair were those of run `signoff-11` at 77d2b33, kept because their inputs were unchanged, and every stage from global route on ran once. Its sign-off ends in `SIGNOFF PASS rdch: 27 passed` (`runs/signoff_12.rst`; the two runs before it, which did not sign off, in `runs/signoff_10.rst`). Its reports from the routed design are committed as generated text: `runs/reports/stage_slack_signoff12_routed.txt`, `runs/reports/loop_latency_signoff12.txt`, `runs/reports/detector_latency_signoff12.txt` and `runs/reports/model_compare_signoff12.txt`.

| target | limit | measured | source |
|---|---|---|---|
| bench throughput (`bench_bits_per_kcycle`) | at least 1000 | 1000 over twelve runs | `signoff-12` |
| coverage | 90% of lines and branches | 99.9% of lines, 99.5% of branches | `signoff-12` |
| mutants (30 over all, 20 in control) | 85% and 70% caught | 96.7% and 95.0% (survivors 31 and 107) | `signoff-12` |
| timing loop, sample to phase update | at most 15 edges | 13 / 14 / 15 at the newest, middle and oldest offset, on the routed netlist | `signoff-12`, `runs/reports/loop_latency_signoff12.txt` |
| detector latency | 401 cycles | 401 for the first and the last data bit on the routed netlist, and cycle-exact against the model in every bench and gate-level run | `signoff-12`, `runs/reports/detector_latency_signoff12.txt` |
| cells (synthesized, without buffers and ties) | about 48,000 (corrected plan about 54,100, ceiling 108,000) | 54,534 at `EQ_TAPS` = 8 (64,796 placed with buffers, hold buffers and the tree) | `signoff-12` |
| die area | at most 20,234 um2 | 20,233.54 um2 (179.28 x 112.86 um) | `signoff-12` |
| utilization at the floorplan | 53% | 52.9% in the frozen outline (57.1% routed) | `signoff-12` |
| setup at SS, 5% OCV, 30 ps uncertainty | slack at least 0 | +15.0 ps (TT +223.1, FF +285.6), extracted | `signoff-12` |
| hold at SS, TT and FF | slack at least 0 | SS +23.6, TT +14.2, FF +8.1 ps | `signoff-12` |
| clock slew at TT | at most 60 ps | 24.4 ps | `signoff-12` |
| clock skew, latency at SS | sign-off's limits | 30.3 ps, 315 ps | `signoff-12` |
| global route overflow | none | none | `signoff-12` |
| detailed route, DRC, LVS | no violation | 0 router markers; 0 DRC violations in the sign-off's draw of 44 of the 216 windows; LVS passes | `signoff-12` |
| power at TT on the workload | | 66.7 mW (SRAMs 44.0 mW, leakage 1.0 mW) | `signoff-12` |
| static IR drop | at most 3% per rail | 1.13% (7.9 mV) on the worst rail | `signoff-12` |
| stage balance (loop and equalizer stages) | 0 to 80 ps at SS, routed | 1 of 41 outside: error history 217.6 ps; early decisions 48.9 and 44.8 ps; the others 15.0 to 48.9 ps | `signoff-12`, `runs/reports/stage_slack_signoff12_routed.txt` |
| SLVT share | at most 32% | 4.4% of logic cells (LVT 41.5%, RVT 54.1% after Vt recovery) | `signoff-12`, `scripts/cell_report` |
| scan chains | 16, balanced, one clock each, shift passes | 13 on clk of 417 to 418 flops, 3 on pclk of 314 to 315; shift passes through all 16 on `6_final.v` | `signoff-12`, `scripts/scan_shift` |
| four-state reset simulation | no control output unknown after reset | passes on the RTL and the synthesized netlist | `signoff-12` |

The cell count of the requirements is an estimate. `EQ_TAPS` = 8 is the smallest accepted size, and the syntheses of runs `eq_taps` and `signoff-5` put the branch metrics and the front ends over their shares with the function unchanged, so the specification corrects the planned size to about 54,100 logic cells. `signoff/rdch.limits.toml` holds a ceiling of 108,000 cells.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and review table in `doc/`, with the Python model in `model/` bit-exact with the RTL at every port in every cycle.
- Full RTL of every unit in `rtl/`, each with a unit test against its model in `tests/unit/`.
- The top-level testbench `tb/rdch_tb.sv`: twelve runs generated by `model/generate.py` into `tests/cases/`, among them `align`, with reader 1 0.3 T ahead of and 0.3 T behind reader 0 (the two ends of the interface's alignment; both pass, also in the gate-level runs of `signoff-8`, `signoff-9` and `signoff-12`), and the sector control's replay-end cases in `replay` and held-gate cases in `reset_clk`, which fail on the RTL before 1d5e480.
- Constraints for modes `func` and `shift`, with the scan ports timed by the clock of their chain, `scan_en` held in `func` and timed in `shift` (against `clk`, and bounded by the shift period into `pclk`), and crossing entries for both handshakes, both resets in both modes and the held words.
- The flow from synthesis to GDS: the frozen outline, macros, pins, M7 reservation, a power grid to M9 whose M7-M8 arrays are checked at the grid stage (no repair after routing), taps, scan flop swap, sixteen scan chains stitched by location and gated by `scan_en` at their ends, clock trees on M5 wire RC with a leaf of its own for each SRAM, setup and hold repair at both corners, global route with its electrical repair aiming at 70% of each slew limit, detailed route, Vt recovery, fill, extraction, GDS, LEF abstract, Liberty max and min models at SS and FF with the block's OCV in their arcs, netlist, SPEF and SDC by mode.
- The sector control's mend (1d5e480, 77d2b33): a rise in the last run cycle of an unwrapped replay no longer drops that cycle's miss or detection, and a read gate held through a clk reset starts no sector. The model and the specification follow it.
- The closing run `signoff-12`, every stage from global route on once: `SIGNOFF PASS` with 27 checks, the latency report (13, 14 and 15 edges) and the detector latency (401 cycles) on the routed netlist, scan shift through all sixteen chains, and the reset simulation.
- The project's own checks: floorplan and chain check in CI, scan shift through every chain, four-state reset simulation, stage slack, clock latency and skew, utilization and Vt shares, loop count and detector latency on the netlist, the model comparison, the frozen outline, the grid's array check, the views' SDC check and the unit picture.
- Stage balance of the path metrics and of both early decisions: the TED's newest term comes from the unregistered decision inside the best-state stage (7d1a56d), and the low bits of the pairwise comparisons are formed in the ACS stage (6d219d0), so the path metrics read 20.2 ps and the early decisions 48.9 and 44.8 ps in `signoff-12` (25.4, 52.2 and 82.5 in `signoff-9`, 117.1 and 45.2 for the first two in `signoff-7`).
- The timing models: `write_timing_model` leaves out the OCV derates and writes one clock-to-output arc per output, so `flow/timing_model.tcl` moves the arcs to the block's derated timing and writes a max and a min model per corner. In `signoff-12` they agree with the block's own port timing within 0.01 ps on 322 of the 330 checks of each corner, against 660 faults in `signoff-8` (`runs/reports/model_compare_signoff12.txt`); the eight left are listed below.

Open (each also in `signoff/pending` where it is a target or a check):
- Stage balance, error history: 217.6 ps in `signoff-12` (121.4 ps in `signoff-9`), where its worst path is the bank's synchronous reset. Three ways of moving the older prediction products into its bank were tried, and each was slower than the clock (`runs/closing_a.rst`): a merged prediction bank (run `closing-a`, -166 ps after the tree's repair), a history bank with a copy (run `signoff-6`, -150 ps at placement and -97 ps in the tree's repair), and a history bank with error adders of its own (-98 ps at synthesis). The 44 error bits cannot drive the older products beside the newer ones within a cycle, so the bank stays one adder deep.
- The model comparison fails on eight checks in `signoff-12`: the setup of `scan_out[13]` to `scan_out[15]` from `scan_en`, 185.8 ps optimistic at SS and 112.4 ps at FF, and the setup of `scan_en` itself, 30.0 ps pessimistic at both. The first path crosses from `clk` to `pclk` under `set_max_delay -ignore_clock_latency`, which drops the reference register's clock arrival from the output budget in the block, while the model's top keeps a fixed budget. It exists only with `scan_en` free in mode `func`. The outputs agree with the block by construction, since their arcs are set from its arrivals at the SDC's load.
- DRC as run by sign-off covers 44 of the die's 216 windows a draw. On the layout of `signoff-12` only the sign-off's own draw ran; three draws passed on each of `signoff-8` and `signoff-9`. The check does not list its windows, so at least 172 windows of this layout were not checked.
- No ECO stage exists: a scripted ECO on the routed database of `signoff-10` (a net split by a new buffer) made the detailed router reroute the whole block and was dropped (`runs/signoff_10.rst`), so faults found after routing are mended in the flow and the run is repeated from the stage that changed.
- Detailed routing takes 38 to 140 minutes at 12 threads, depending on the machine (46 in `signoff-12`, 95 in `signoff-9`), most of it in the first three passes on M2 end-of-line markers.
- Two survivors in the mutant draw (31 and 107), both argued unreachable in `doc/verification.rst`.
- The sync run's own check in the generator finds one false mark on plain data, because a 32-position correlator sits only about three standard deviations above random data. Firmware must close the search window soon after the expected mark (`doc/integration.rst`).
- The front end's model shows two limits of the timing loop: a 0.4-sample phase step in the weak direction slips one bit, and acquisition can settle 0.65 sample off the window centre, so the specification states a residual frequency error of 20 ppm over the 40,000-cycle gate.
- In `align` the lead sector has 60 errors in 9,522 bits against none in the lag sector; trials in the model tie the count to where both readers sample between converter samples rather than to the lead (`doc/verification.rst`).
- The hold of `scan_en` at the `pclk` registers falls under the crossing's hold exception in shift mode, and the flow does not repair it.
- CI took 1,338 s in its own run of commit e67865f against an aim of 20 minutes, while a rehearsal of commit bbfaccf alone on the machine took 1,083 s (`runs/ci_time.rst`).

## Release

Release 1.1 is commit 5af1485. Its figures are those of the closing run `signoff-12` (`runs/signoff_12.rst`): its RTL is that of 77d2b33, its constraints and flow those of c2a7c83, and the commits after c2a7c83 change only documents and run records. Release 1.0 (commit e7b1f3f, run `signoff-9`) is replaced by it, since its sector control had the two faults that 1d5e480 mends.

`signoff run signoff/rdch.toml --release` was not run, because `signoff/pending` still holds three rows, and the release bars need it empty. Release 1.1 is named with them open:
- `stage_slack`: the error history (217.6 ps) lies over the 0 to 80 ps window, with three attempts recorded. The requirements end the job only when this report meets its target, so the block does not meet that target in this release.
- `model_compare`: six setup checks of the chain ends `scan_out[13]` to `scan_out[15]` from `scan_en` and the setup of `scan_en` itself, in mode `func` with `scan_en` free only.
- `sync_false_mark`: the sync run's own check finds one false mark on plain data; firmware must close the search window soon after the expected mark.

The other open items above are limits of the release as well.

## Test

    make ci

runs the lock, design, bench, mutant and coverage checks of `signoff` (the project's sign-off command, which must be installed) and the loop latency report beside synthesis, then the flow through global placement with the scan chains, and then `signoff run --early` on the placed database beside the floorplan and scan check. It took 18 minutes (1,083 s) in a rehearsal from a clean clone with an empty HOME on commit bbfaccf, alone on the machine, and 22 minutes (1,338 s) in CI's own run of commit e67865f (`runs/ci_time.rst`). `.ci/run` installs what these use and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` (to the routed, filled and extracted database), `make gds`, `make views` (LEF abstract, Liberty max and min models at SS and FF, netlist, SPEF at both corners and SDC for `func` and `shift` under `build/views/`, see `doc/integration.rst`), `make reports` (stage slack, clock, cells, loop latency and detector latency), `make model-compare`, `make scan-shift`, `make reset-sim`, `make signoff` (all of them and `signoff run`), `make latency`, `make unit-picture`, `make vectors` (regenerates `tests/cases/`, about four minutes).

Tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with NumPy, and `signoff`.
