# Nantwich-MAC engine

The INT16/FP16 multiply-accumulate array engine of an automotive NPU, in ASAP7 at SS, 0.63 V, 100 C, in two speed grades on one layout per level: 937.5 ps (1.0667 GHz, the specification's) and 833.3 ps (1.2 GHz). Eight hardened tiles (`mac_tile`, seven lanes each) sit under a top (`mac_engine`) that holds ten buffer SRAMs, the load, command and result ports and an APB register file. Every lane shares one signed 17x17 multiplier between both modes and accumulates into 80 bits, with a fixed latency of 9 cycles from buffer read address to accumulator update in every tile and mode, at both grades.

![Routed top without its supply nets: SRAM column on the west, two rows of four tiles about the spine, pins on the west, east and south edges and the clock pin at the northeast corner](doc/images/mac_engine.png)

Release 2.0 (commit da8acf5, run R67) is the **signed-off** design: revision 2 in two speed grades, 937.5 ps (the specification's) and 833.3 ps (1.2 GHz), on one layout per level. One `make signoff` from a clean checkout of da8acf5 gave SIGNOFF PASS for `mac_tile`, `mac_tile-1200`, `mac_engine` and `mac_engine-1200` with the release bars, and every project check passed at 833.3 ps. Release 1.1 (d760846) was rebuilt from its commit in a clean clone and signed off again with figures equal to its own (R65), as was release 1.0 (568c5d5, R66). Since the release, main has changed in its tests alone: a077817 adds a bench of the tile's operands and a check that holds each input of the drain's negation stuck, and one `make signoff` of a077817 from a clean checkout passed in the same way with figures equal to R67's (R68).

## Targets and measured results

Release 2.0's figures are from the release run R67 on commit da8acf5. The 937.5 ps column is the specification's configuration and the 833.3 ps column the grade's, on the same layouts; the project's own checks run at 833.3 ps.

| Target (the specification's) | Limit | 937.5 ps | 833.3 ps | Run, commit |
|---|---|---|---|---|
| Tile setup at SS / hold at FF (sign-off, 5% OCV) | slack not negative | +157.7 / +8.4 ps | +53.5 / +8.4 ps | R67, da8acf5 |
| Top setup at SS / hold at FF (sign-off) | slack not negative | +198.8 / +0.6 ps | +94.6 / +0.6 ps | R67, da8acf5 |
| Flat timing across the hierarchy, setup at SS / hold at FF | slack not negative | not run at 937.5 ps (833.3 ps is the harder) | +49.8 / +7.9 ps | R67, da8acf5 |
| Read-to-update latency | at most 11 cycles, same everywhere; 9 held by goal | 9 cycles (bench) | 9 cycles (bench at 833.3 ps; gate level, 16 of 16 tile and mode pairs) | R67, da8acf5 |
| Clock insertion / skew, top's own flops (sign-off) | at most 595 ps / 100 ps | 377.8 / 16.4 ps | 377.8 / 16.4 ps | R67, da8acf5 |
| Clock insertion / skew, flat | at most 595 ps / 100 ps | same tree | 425.0 / 39.6 ps | R67, da8acf5 |
| SLVT share of cells, tile / top | at most 32% | same cells | 0.6% / 7.2% | R67, da8acf5 |
| Static IR drop, tile / top, worst rail | 1.0% / 2.0% | 0.21% / 1.12% | 0.24% / 1.20% | R67, da8acf5 |
| Power at TT on the workload (SRAMs counted twice) | none | 11.1 mW tile / 156.5 mW top | 12.5 mW tile / 172.3 mW top | R67, da8acf5 |
| Tile utilization, outline fixed at RTL freeze | 58% within half a point | 58.02% of the rows, die 79.328 um square | same layout | R67, da8acf5 |
| Engine outline, pins, channels | release 1.1's; channels at most 12 um | 429.408 x 211.68 um, pins as 1.1, widest channel 11.392 um | same layout | R67, da8acf5 |
| Scan shift and capture through every chain | every chain | tile 2 chains, top 17 chains (32,496 flops) | same | R67, da8acf5 |
| Mutants caught, design's bench (with the extra benches) | 26 of 30, 14 of 20 | tile 28 / 19, top 28 / 20 (30 / 19 and 30 / 20) | same | R67 (release runs count the design's bench alone), R62 |

Release 1.1's figures at 937.5 ps, for comparison (R52 and its rebuild R65, d760846): tile +24.1 / +8.0 ps, top +89.6 / +6.7 ps, flat +19.5 / +7.0 ps, insertion 416.4 ps, skew 33.2 ps, SLVT tile 2.2% and top 7.4%, IR drop tile 0.22% and top 1.11%.

## Size

The requirements estimated about 26,000 cells per tile and 10,000 of the top's own, about 218,000 in all, for six lanes per tile. Trial synthesis gave fewer cells than planned at every allowed lane count, so `LANES` is 7, the count nearest the planned size (R01). In release 2.0 each tile synthesizes at 833.3 ps to 20,561 cells (3,278.3 um2 with scan flops), and the top's own logic to 6,395, so the engine holds about 171,000 synthesized cells. Seven lanes also give 56 MACs per cycle in place of 48, and the weight buffer needs four 256x32 SRAMs per bank, so the top holds ten buffer SRAMs in place of eight.

## Status

Closed for release 2.0:

* The fold: `rtl/` is revision 2, `tb/` holds the locked testbench of revision 2, and open items stand in `tb/pending`.
* Constraints for both grades from one set of SDC files (`CLOCK_PERIOD_PS`), crossing bounds of one period of the grade, `scan_en` held in function mode and timed in shift mode to settle within 3.75 ns, the tile's boundary budgets re-derived from the routed top (R60).
* The grade's review, rows G-1 to G-11 of the design review, and the two findings on release 1.1 (V-1, V-2).
* The tile's arithmetic built from its carries: prefix adders for the product and the accumulator, the addend's negation folded into the accumulator's carry input, saturation decided from the carries, the drain's negation by a prefix OR (R61). RTL freeze with the tile's outline at 79.328 um, 58.02% of its rows.
* Sign-off configurations `mac_tile-1200` and `mac_engine-1200` on the same layouts, with goals on the period, the slack, the crossing bounds and a latency of exactly 9 cycles, which the specification's configurations also hold.
* Both levels' layouts signed off by all four configurations in whole runs, with the records (R62). Two extra benches, `tests/drain` and `tests/engine`, catch the mutants of the new arithmetic that the locked bench misses.
* The engine's die fixed at release 1.1's, with the floorplan refusing a tile that would outgrow it (`make engine-floorplan-limits`).
* Each top configuration reads the tile's sign-off run of its own grade for the tiles' power and verdict, so the top's power at 1.2 GHz counts the tiles at 1.2 GHz (R63, commit 81f8c2c).
* Release 2.0's run of `make signoff` from a clean checkout of da8acf5 (R67), after two runs that stopped on a power record (R63) and on the worst-path report's reading of a timer note (R64): SIGNOFF PASS in all four configurations with the release bars, the project's checks at 833.3 ps (flat timing, insertion and skew, Vt mix, utilization and channels, scan, gate-level latency in all eight tiles and both modes, broadcast registers, crossing check on both revisions, worst paths) with their bad inputs, and the hand-off views.
* Releases 1.1 and 1.0 rebuilt from their commits in clean clones and signed off again (R65, R66).
* After the release, a third extra bench of the tile, `tests/drain/mac_tile_operands_tb.sv`: FP16 sums next to a rounding tie with their lowest set bit anywhere in accumulator bits 0 to 41, and random passes of both modes against the engine bench's reference model. CI now holds each input of the drain negation's prefix OR at 0 and at 1 and requires a bench to fail on every one that can change a result; the drain bench alone missed bits 0 to 14 held at 0 (R68).

Open:

* Nothing of release 2.0's plan. The top's function-mode hold is +0.6 ps at FF (`scan_in[8]` into tile 4), the thinnest margin of the layouts; flat timing, which leaves the abstracts out, reads +7.9 ps there.

Known limits, as in release 1.1 where not said otherwise:

* One control mutant of the tile survives: the reset value of a lane's NaN flag inverted (`rtl/mac_lane.sv`, line 251). After a reset the lane's last mode is INT16, so the next FP16 pass restarts and loads the flag afresh, and INT16 results ignore it. By that reasoning no test can observe it, but the sign-off command's prover did not settle it.
* The extra benches count in CI's mutant runs but not at a release, where the sign-off command counts the design's bench alone (28 of 30 at both levels).
* Of the 160 stuck inputs of the drain negation's prefix OR, 25 pass every bench: held at 0 on bits 56 to 79 and held at 1 on bit 79 (`make stuck-negation`, R68). By reasoning they change no result: a negative sum whose lowest set bit is 56 or higher saturates FP16 however it is negated, INT16 results bypass the negation, and the OR of bit 79 feeds nothing. No proof of that was run.
* `FLAGS.ACC_SATURATED` in INT16 mode is not reached by a test of the top; FP16 saturation both ways is, by `tests/engine`.
* Sign-off's power counts each SRAM twice, by its kit view and by the specification's estimate, so the power and the drops are pessimistic.
* The top's static drop leaves the tiles' current out: it stayed 1.20% when the tiles' counted power rose from 11.1 to 12.5 mW each (R63). Each tile's drop comes from its own run; no analysis adds the two.
* The engine's Liberty views carry no OCV derate, and every path through an SRAM rests on its typical-only view, so those figures are estimates.
* No chip-level run with the views, no test pattern generation, and the scan check does not predict captured values.
* The crossing check injects lateness at the clocks' phase offsets; it is not a simulation of metastability. At 833.3 ps the two clocks are nearly 6 to 1, so few phase offsets occur.
* The restart select of the accumulator fans out to 560 gates and now starts the accumulator's worst paths (+57.7 ps); registering it a stage earlier was not done.

## Releases

The repository carries no tags: a release is named by the commit that was signed off.

| Version | Commit signed off | Tile | Top | Run |
|---|---|---|---|---|
| 1.0 (revision 1) | 568c5d5 | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS, 29 checks passed | R42, `make signoff` with the release bars from a clean checkout |
| 1.1 (revision 2, ECO 1) | d760846 | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS, 30 checks passed (`mac_engine-eco`) | R52, `make signoff` with the release bars from a clean checkout |
| 2.0 (revision 2, 937.5 and 833.3 ps) | da8acf5 | SIGNOFF PASS, 28 checks passed, in `mac_tile` and in `mac_tile-1200` | SIGNOFF PASS, 30 checks passed, in `mac_engine` and in `mac_engine-1200` | R67, `make signoff` with the release bars from a clean checkout |

Each run is recorded in a later commit, which differs from the signed-off one only in `README.md`, `doc/` and `runs/`. A release is rebuilt from its commit in a clean clone with `build/` pointing to an empty folder, by `make signoff`, as R42, R52 and R67 were, and as R65 and R66 rebuilt releases 1.1 and 1.0. Release 1.1 was ECO 1 on the routed top of release 1.0 and rebuilds both from d760846. Inside this project's own checkout an older commit fails the sign-off command's lock check, because the locked files now belong to release 2.0; in a clean clone the lock check has nothing to compare and passes as not applicable.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the tile's unit bench, the stuck-input check of the drain's negation and its bad input, the four-state reset check, the sign-off command's lock, design, bench, coverage and mutant checks of both levels (with the extra benches), the bench of the 1.2 GHz grade with every run at 833.3 ps, the crossing check on revision 2 and on release 1.0's encoding at 833.3 ps, and both levels' flows through placement at 833.3 ps with equivalence, early sign-off by both grades' configurations and the floorplan check, in about 30 minutes. `make signoff` rebuilds from a clean checkout the tile and the top to GDS at 833.3 ps, runs the sign-off command on both with their release bars in both grades' configurations, proves the routed netlists equal to their RTL, runs the project's checks and their bad inputs, and gathers the hand-off views of both levels under `build/handoff` (2 hours 14 minutes for R67, 101 minutes of it in the top's two sign-off runs, which run one after the other). `make integration-figures` measures the figures of the integration notes.

It needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD and OpenSTA, Verilator, `patch` and Python 3 with pytest. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in `tools/README.rst`, and only `tools/` names them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL of revision 2, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the top-level testbench of revision 2, the tile's unit bench, the gate-level latency bench and the open items |
| `model/` | the reference model and its test-vector generator |
| `tests/` | test inputs written by the project (`tests/cases/`), the extra benches of the tile's drain and operands and of the engine's arithmetic, the four-state reset check, the crossing check and the checks' bad inputs |
| `constraints/` | SDC by level and mode, for both grades |
| `flow/` | floorplan, power grid, scan, clock, routing and ECO scripts and the make targets |
| `signoff/` | sign-off configurations of both grades, their shared design files and the locked limits |
| `scripts/` | the project's own checks and measurements |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, run records and the sign-off figures |
| `tools/` | tool names, versions and invocations |
