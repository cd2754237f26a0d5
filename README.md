# Nantwich-MAC engine

The INT16/FP16 multiply-accumulate array engine of an automotive NPU, in ASAP7 at SS, 0.63 V, 100 C, in two speed grades on one layout per level: 937.5 ps (1.0667 GHz, the specification's) and 833.3 ps (1.2 GHz). Eight hardened tiles (`mac_tile`, seven lanes each) sit under a top (`mac_engine`) that holds ten buffer SRAMs, the load, command and result ports and an APB register file. Every lane shares one signed 17x17 multiplier between both modes and accumulates into 80 bits, with a fixed latency of 9 cycles from buffer read address to accumulator update in every tile and mode, at both grades.

![Routed top without its supply nets: SRAM column on the west, two rows of four tiles about the spine, pins on the west, east and south edges and the clock pin at the northeast corner](doc/images/mac_engine.png)

Release 2.1 (commit bf9042d, run R70) is the **signed-off** design: release 2.0's revision 2 in both speed grades, with spare cells in the base layers of both levels, so that a later change of function can be made in metal alone. One `make signoff` from a clean checkout of bf9042d gave SIGNOFF PASS for `mac_tile`, `mac_tile-1200`, `mac_engine` and `mac_engine-1200` with the release bars, and every project check passed at 833.3 ps, the spare targets among them. Release 2.0 (da8acf5) is rebuilt from its own commit in a clean clone, as R67 built it and as releases 1.1 and 1.0 were rebuilt (R65, R66); that rebuild was not repeated for 2.1.

## Targets and measured results

Release 2.1's figures are from the release run R70 on commit bf9042d, equal to the record runs of R69 on the same layouts. The 937.5 ps column is the specification's configuration and the 833.3 ps column the grade's, on the same layouts; the project's own checks run at 833.3 ps.

| Target (the specification's) | Limit | 937.5 ps | 833.3 ps | Run, commit |
|---|---|---|---|---|
| Tile setup at SS / hold at FF (sign-off, 5% OCV) | slack not negative | +160.5 / +9.1 ps | +56.3 / +9.1 ps | R70, bf9042d |
| Top setup at SS / hold at FF (sign-off) | slack not negative | +178.7 / +8.9 ps | +74.5 / +8.9 ps | R70, bf9042d |
| Flat timing across the hierarchy, setup at SS / hold at FF | slack not negative | not run at 937.5 ps (833.3 ps is the harder) | +52.9 / +9.1 ps | R70, bf9042d |
| Read-to-update latency | at most 11 cycles, same everywhere; 9 held by goal | 9 cycles (bench) | 9 cycles (bench at 833.3 ps; gate level, 16 of 16 tile and mode pairs) | R70, bf9042d |
| Clock insertion / skew, top's own flops (sign-off) | at most 595 ps / 100 ps | 383.5 / 19.3 ps | 383.5 / 19.3 ps | R70, bf9042d |
| Clock insertion / skew, flat | at most 595 ps / 100 ps | same tree | 423.8 / 34.7 ps | R70, bf9042d |
| SLVT share of cells, tile / top | at most 32% | same cells | 0.8% / 8.2% | R70, bf9042d |
| Static IR drop, tile / top, worst rail | 1.0% / 2.0% | 0.21% / 1.12% | 0.24% / 1.20% | R70, bf9042d |
| Static IR drop across the levels, worst tile and rail | 3% | 1.14% (VSS, tile 4) | 1.27% (VSS, tile 4) | R70, bf9042d |
| Power at TT on the workload (SRAMs counted twice) | none | 11.2 mW tile / 157.4 mW top | 12.6 mW tile / 173.3 mW top | R70, bf9042d |
| Tile utilization, outline fixed at RTL freeze | 58% within half a point | 58.02% of the rows, die 79.328 um square | same layout | R70, bf9042d |
| Spare cells, tile / top | about 1% of the cells; every function flop within 20 um / 40 um of a complete cluster of its clock | 25 clusters, 47.7 um2, 1.37%, 16.6 um / 20 clusters, 42.0 um2, 2.23%, 30.3 um | same layouts | R70, bf9042d |
| Engine outline, pins, channels | release 1.1's; channels at most 12 um | 429.408 x 211.68 um, pins as 1.1, widest channel 11.392 um | same layout | R70, bf9042d |
| Scan shift and capture through every chain | every chain | tile 2 chains, top 17 chains (32,723 flops, spare flops included) | same | R70, bf9042d |
| Mutants caught, design's bench (with the extra benches) | 26 of 30, 14 of 20 | tile 28 / 19, top 28 / 20 (30 / 19 and 30 / 20) | same | R70 (release runs count the design's bench alone), R62 |

Release 2.0's figures (R67, da8acf5), for comparison: tile +157.7 / +53.5 ps setup and +8.4 ps hold, top +198.8 / +94.6 ps and +0.56 ps, flat +49.8 / +7.9 ps, insertion 425.0 ps, skew 39.6 ps, SLVT 0.6% and 7.2%, IR drop 0.24% and 1.20% at 1.2 GHz, 172.3 mW. R69 records the spares' effect on each figure, with the worst paths.

Release 1.1's figures at 937.5 ps, for comparison (R52 and its rebuild R65, d760846): tile +24.1 / +8.0 ps, top +89.6 / +6.7 ps, flat +19.5 / +7.0 ps, insertion 416.4 ps, skew 33.2 ps, SLVT tile 2.2% and top 7.4%, IR drop tile 0.22% and top 1.11%.

## Size

The requirements estimated about 26,000 cells per tile and 10,000 of the top's own, about 218,000 in all, for six lanes per tile. Trial synthesis gave fewer cells than planned at every allowed lane count, so `LANES` is 7, the count nearest the planned size (R01). In release 2.1 each tile synthesizes at 833.3 ps to 20,561 cells (3,278.3 um2 with scan flops), and the top's own logic to 6,526, so the engine holds about 171,000 synthesized cells. The spare cells (450 in each tile, 372 in the top) come on top of these and are no part of the function. Seven lanes also give 56 MACs per cycle in place of 48, and the weight buffer needs four 256x32 SRAMs per bank, so the top holds ten buffer SRAMs in place of eight.

## Status

Closed for release 2.1:

* Spare clusters in the base layers of both levels (specification, section Spare cells): four inverters, a buffer, a hold cell, NAND2, NAND3, NOR2, NOR3, AO21, OA21, AO22 as a mux, XOR and a scan flop in each, with tie-low cells on the gate inputs and a tie-high on the flops' D, gates and ties dont_touch, flops on their clock's tree and on the chains. The tile has 25 on a 5 x 5 grid, every function flop within 16.6 um of one (20 um allowed). The top has 20 by region and clock, from the changes expected in each region and the 40 um reach (30.3 um at worst), with a BUFx12 in the spine and result clusters and a second flop in the command, register and reset clusters (R69).
* The floorplan check holds the spare targets and fails on the top without the spine's clusters and on the tile without a tie cell; the spare lists (`make spare-lists`, in the hand-off) fail on a lost dont_touch. The utilization check keeps its 58.02% and reports the spares apart (0.85% of the tile's rows).
* One review of the spare plan, rows S-1 to S-11 of the design review, each fixed in the plan and the flow, and the integration notes' procedure for a change in metal alone.
* The findings on release 2.0 (R-1 to R-4): the IR drop across the levels measured (`make ir-hierarchy`, 1.27% at worst against 3%), a delay cell ahead of each tile's `scan_in` pin (the top's hold from +0.56 to +8.9 ps at FF), CI in three lanes side by side (16 minutes), and no header on the stuck-input check.
* The top's two sign-off runs side by side, and the top's flow at a fixed eight threads.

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

* The top's spares are 2.2% of its own function cells, against the plan's about 1%. The expected changes ask for 15 clusters and the 40 um reach adds five, because the load FIFOs' and feeders' 1,378 flops spread from the SRAM column into the spine and the first tile channel (R69). The tile's are 1.37%.
* No change of function has been made in metal alone on release 2.1's databases. The procedure in the integration notes rests on the router's incremental mode and on the dont_touch behaviour seen in the review, not on a run.

Known limits, as in release 2.0 where not said otherwise:

* One control mutant of the tile survives: the reset value of a lane's NaN flag inverted (`rtl/mac_lane.sv`, line 251). After a reset the lane's last mode is INT16, so the next FP16 pass restarts and loads the flag afresh, and INT16 results ignore it. By that reasoning no test can observe it, but the sign-off command's prover did not settle it.
* The extra benches count in CI's mutant runs but not at a release, where the sign-off command counts the design's bench alone (28 of 30 at both levels).
* Of the 160 stuck inputs of the drain negation's prefix OR, 25 pass every bench: held at 0 on bits 56 to 79 and held at 1 on bit 79 (`make stuck-negation`, R68). By reasoning they change no result: a negative sum whose lowest set bit is 56 or higher saturates FP16 however it is negated, INT16 results bypass the negation, and the OR of bit 79 feeds nothing. No proof of that was run.
* `FLAGS.ACC_SATURATED` in INT16 mode is not reached by a test of the top; FP16 saturation both ways is, by `tests/engine`.
* Sign-off's power counts each SRAM twice, by its kit view and by the specification's estimate, so the power and the drops are pessimistic.
* The top's static drop takes each tile's current at one terminal per rail, at the tile's centre, with the power of the tile's own run, and leaves the current's spread over the tile's grid to the tile's own run. `make ir-hierarchy` adds the top's drop at each tile's terminal to the tile's own worst drop, at most 1.27% (8.89 mV on VSS at tile 4, 833.3 ps) against the specification's 3%. No analysis of both grids together was run. Earlier records (R63) said that the top left the tiles' current out, which was wrong.
* The spare flops run on the ungated clock, so a register that must stop with a clock gate spends a mux and an inverter, or has its clock pin moved to a gated leaf. The spare flops lengthen every chain (the tile's to 1,929 and 1,930 flops).
* The engine's Liberty views carry no OCV derate, and every path through an SRAM rests on its typical-only view, so those figures are estimates.
* No chip-level run with the views, no test pattern generation, and the scan check does not predict captured values.
* The crossing check injects lateness at the clocks' phase offsets; it is not a simulation of metastability. At 833.3 ps the two clocks are nearly 6 to 1, so few phase offsets occur.
* The restart select of the accumulator fans out to 560 gates and starts the accumulator's worst paths (+56.3 ps); registering it a stage earlier was not done.

## Releases

The repository carries no tags: a release is named by the commit that was signed off.

| Version | Commit signed off | Tile | Top | Run |
|---|---|---|---|---|
| 1.0 (revision 1) | 568c5d5 | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS, 29 checks passed | R42, `make signoff` with the release bars from a clean checkout |
| 1.1 (revision 2, ECO 1) | d760846 | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS, 30 checks passed (`mac_engine-eco`) | R52, `make signoff` with the release bars from a clean checkout |
| 2.0 (revision 2, 937.5 and 833.3 ps) | da8acf5 | SIGNOFF PASS, 28 checks passed, in `mac_tile` and in `mac_tile-1200` | SIGNOFF PASS, 30 checks passed, in `mac_engine` and in `mac_engine-1200` | R67, `make signoff` with the release bars from a clean checkout |
| 2.1 (2.0 with spare cells) | bf9042d | SIGNOFF PASS, 28 checks passed, in `mac_tile` and in `mac_tile-1200` | SIGNOFF PASS, 30 checks passed, in `mac_engine` and in `mac_engine-1200` | R70, `make signoff` with the release bars from a clean checkout |

Each run is recorded in a later commit, which differs from the signed-off one only in `README.md`, `doc/` and `runs/` (and, for 2.1, a row of `tools/README.rst`). A release is rebuilt from its commit in a clean clone with `build/` pointing to an empty folder, by `make signoff`, as R42, R52 and R67 were, and as R65 and R66 rebuilt releases 1.1 and 1.0. Release 1.1 was ECO 1 on the routed top of release 1.0 and rebuilds both from d760846. Inside this project's own checkout an older commit fails the sign-off command's lock check, because the locked files now belong to release 2.1; in a clean clone the lock check has nothing to compare and passes as not applicable.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the tile's unit bench, the stuck-input check of the drain's negation and its bad input, the four-state reset check, the sign-off command's lock, design, bench, coverage and mutant checks of both levels (with the extra benches), the bench of the 1.2 GHz grade with every run at 833.3 ps, the crossing check on revision 2 and on release 1.0's encoding at 833.3 ps, and both levels' flows through placement at 833.3 ps with equivalence, early sign-off by both grades' configurations and the floorplan check with its spare targets and bad inputs, in three lanes side by side, in about 16 minutes. `make signoff` rebuilds from a clean checkout the tile and the top to GDS at 833.3 ps, runs the sign-off command on both with their release bars in both grades' configurations, proves the routed netlists equal to their RTL, runs the project's checks and their bad inputs, and gathers the hand-off views and spare lists of both levels under `build/handoff` (84 minutes for R70, 54 of them in the top's two sign-off runs side by side). `make integration-figures` measures the figures of the integration notes.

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
