# Nantwich-MAC engine

The INT16/FP16 multiply-accumulate array engine of an automotive NPU, in ASAP7 at SS, 0.63 V, 100 C, in two speed grades on one layout per level: 937.5 ps (1.0667 GHz, the specification's) and 833.3 ps (1.2 GHz). Eight hardened tiles (`mac_tile`, seven lanes each) sit under a top (`mac_engine`) that holds ten buffer SRAMs, the load, command and result ports and an APB register file. Every lane shares one signed 17x17 multiplier between both modes and accumulates into 80 bits, with a fixed latency of 9 cycles from buffer read address to accumulator update in every tile and mode, at both grades.

![Routed top without its supply nets: SRAM column on the west, two rows of four tiles about the spine, pins on the west, east and south edges and the clock pin at the northeast corner](doc/images/mac_engine.png)

Release 3.0 is **in progress and not signed off**: revision 3 as ordinary RTL, laid out again in new base layers with less power at both grades (clock gates on the SRAMs and the tiles' operand registers, smaller clock buffers in the tile, cells sized down after routing). Its layouts, with the top's hold repaired by the ECO round that now judges the timing that sign-off judges, gave SIGNOFF PASS in all four configurations, `mac_tile`, `mac_tile-1200`, `mac_engine` and `mac_engine-1200`, with the power goals (run R75 on commit df1830d, with `--record`, not with the release bars), and every project check passed on them. No `make signoff` from a clean checkout of a release commit has been run, so release 2.2 stays the signed-off design. Open items are listed under Status.

Release 2.2 (commit ba421b9, run R72) is the **signed-off** design: revision 3 of the register interface (`FLAGS.PASS_DONE`, `ID` 0x4D43_0703), made on release 2.1's routed top in metal and via layers alone with its spare cells (ECO 2), in both speed grades. The tile is release 2.1's. One `make signoff` from a clean checkout of ba421b9 rebuilt release 2.1's tile and top byte for byte, applied the change, and gave SIGNOFF PASS for `mac_tile`, `mac_tile-1200`, `mac_engine-eco2` and `mac_engine-eco2-1200` with the release bars, with no cell added, removed, moved or resized and the base layers, V7, M8, V8 and M9 unchanged, and every project check passed. Release 2.1 (bf9042d) was rebuilt from its own commit in a clean clone in R70; R72's first steps rebuilt its tile and top from ba421b9's unchanged sources and matched its routed DEFs byte for byte.

## Targets and measured results

### Release 3.0 (in progress)

Release 3.0's figures are from R75 on commit df1830d, in this checkout, not from a release run: the layouts of R74 (826259d) rebuilt byte for byte on a new machine, the tile unchanged by its ECO round and the top's hold repaired by its round. Release 2.2's are R73's rebuild of ba421b9, equal to R72's. Power is sign-off's on the locked workload at TT, and the engine's counts the specification's SRAM estimates (28.0 mW) as before.

| Target | Release 2.2 | Release 3.0 target | Release 3.0 measured | Run, commit |
|---|---|---|---|---|
| Tile power, 833.3 ps | 12.62 mW | at most 11.35 mW | 11.28 mW | R75, df1830d |
| Tile power, 937.5 ps | 11.22 mW | at most 10.10 mW | 10.04 mW | R75, df1830d |
| Engine power, 833.3 ps | 173.3 mW | at most 156.0 mW | 153.2 mW | R75, df1830d |
| Engine power, 937.5 ps | 157.4 mW | at most 141.7 mW | 139.6 mW | R75, df1830d |
| Idle engine, 833.3 ps, SRAMs by their views alone | 46.33 mW (R73) | at most 23.16 mW | 11.57 mW | R75, df1830d |
| Tile setup at SS / hold at FF, 833.3 ps | +56.3 / +9.1 ps | not negative, hold at least +5 ps | +26.3 / +8.7 ps | R75, df1830d |
| Tile setup at SS, 937.5 ps | +160.5 ps | not negative | +130.5 ps | R75, df1830d |
| Top setup at SS / hold at FF, 833.3 ps | +74.9 / +8.9 ps | not negative, hold at least +5 ps | +53.8 / +11.9 ps (+54.1 / +4.5 ps before the ECO round) | R75, df1830d |
| Top setup at SS, 937.5 ps | +179.1 ps | not negative | +158.0 ps | R75, df1830d |
| Tile utilization, outline | 58.02%, 79.328 um square | 58% +/- 0.5 point | 57.75%, 79.328 um square (6,292.93 um2), unchanged | R75, df1830d |
| Engine die | 429.408 x 211.68 um | unchanged | 429.408 x 211.68 um | R75, df1830d |
| Mutants caught, tile | 28 of 30 / 19 of 20 | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | R75, df1830d |
| Flat timing at 833.3 ps, setup at SS / hold at FF | +52.9 / +9.1 ps | not negative, hold at least +5 ps | +23.6 / +8.6 ps (-4.3 ps on `wgt_tdata[53]` before the ECO round) | R75, df1830d |
| Flat clock insertion / skew | 423.8 / 34.7 ps | at most 595 / 100 ps | 448.0 / 49.0 ps | R75, df1830d |
| SLVT share, tile / top | 0.8% / 8.2% | at most 32% | 2.6% / 3.5% | R75, df1830d |
| Static IR drop, tile / top / across the levels (833.3 ps) | 0.24% / 1.20% / 1.27% | 1.0% / 2.0% / 3% | 0.25% / 1.02% / 1.19% | R75, df1830d |
| Latency, gate level | 9 cycles, 16 of 16 | exactly 9 | 9 cycles, 16 of 16 tile and mode pairs | R75, df1830d |
| Scan shift and capture | 17 chains | every chain | tile 2 chains (3,810 flops), top 17 chains (32,335 flops) | R75, df1830d |
| Mutants caught, top | 28 of 30 / 20 of 20 | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | R75, df1830d |

Every figure of release 3.0 meets its target; what stays open is the release run (section Status).

### Release 2.2

Release 2.2's figures are from the release run R72 on commit ba421b9, equal to the record runs of R71 on the same layout. The 937.5 ps column is the specification's configuration and the 833.3 ps column the grade's; the project's own checks run at 833.3 ps, and flat timing at both.

| Target (the specification's) | Limit | 937.5 ps | 833.3 ps | Run, commit |
|---|---|---|---|---|
| Tile setup at SS / hold at FF (sign-off, 5% OCV) | slack not negative | +160.5 / +9.1 ps | +56.3 / +9.1 ps | R72, ba421b9 (the tile of R70) |
| Top setup at SS / hold at FF (sign-off) | slack not negative | +179.1 / +8.9 ps | +74.9 / +8.9 ps | R72, ba421b9 |
| Flat timing across the hierarchy, setup at SS / hold at FF | slack not negative | +157.1 / +9.1 ps | +52.9 / +9.1 ps | R72, ba421b9 |
| New paths of revision 3, setup at SS / hold at FF | slack not negative, hold at least +5 ps | set path +563.5 ps (833.3 ps figure plus 104.2 ps of period) | set path +459.3 ps; new hold paths at least +16.0 ps | R71 |
| Read-to-update latency | at most 11 cycles, same everywhere; 9 held by goal | 9 cycles (bench) | 9 cycles (bench at 833.3 ps; gate level, 16 of 16 tile and mode pairs) | R72, ba421b9 |
| Clock insertion / skew, top's own flops (sign-off) | at most 595 ps / 100 ps | 383.5 / 19.3 ps | 383.5 / 19.3 ps | R72, ba421b9 |
| Clock insertion / skew, flat | at most 595 ps / 100 ps | same tree | 423.8 / 34.7 ps | R72, ba421b9 |
| SLVT share of cells, tile / top | at most 32% | same cells | 0.8% / 8.2% | R72, ba421b9 |
| Static IR drop, tile / top, worst rail | 1.0% / 2.0% | 0.21% / 1.12% | 0.24% / 1.20% | R72, ba421b9 |
| Static IR drop across the levels, worst tile and rail | 3% | 1.14% (VSS, tile 4) | 1.27% (VSS, tile 4) | R72, ba421b9 |
| Power at TT on the workload (SRAMs counted twice) | none | 11.2 mW tile / 157.4 mW top | 12.6 mW tile / 173.3 mW top | R72, ba421b9 |
| Metal-only change | no cell added, removed, moved or resized; base layers, M8, M9 and their vias kept | 0 cells changed; 18 spare cells used; 45 nets routed again (one neighbour); M1 to M7 and V1 to V6 changed | same layout | R72, ba421b9 |
| Tile utilization, outline fixed at RTL freeze | 58% within half a point | 58.02% of the rows, die 79.328 um square | same layout | R72, ba421b9 |
| Spare cells, tile / top | about 1% of the cells; every function flop within 20 um / 40 um of a complete cluster of its clock | 25 clusters, 1.37%, 16.6 um / 20 clusters, 2.23%; after the change 14 complete, the register file's and spine's used (reported, R71) | same layouts | R72, ba421b9 |
| Engine outline, pins, channels | release 1.1's; channels at most 12 um | 429.408 x 211.68 um, LEF pins equal to release 2.1's, widest channel 11.392 um | same layout | R72, ba421b9 |
| Scan shift and capture through every chain | every chain | tile 2 chains, top 17 chains (32,723 flops, the four used spare flops in chains 13 and 16) | same | R72, ba421b9 |
| Mutants caught, design's bench | 26 of 30, 14 of 20 | tile 28 / 19, top 28 / 20 | same | R72 |

Release 2.1's figures (R70, bf9042d), for comparison: tile +160.5 / +56.3 ps setup and +9.1 ps hold, top +178.7 / +74.5 ps and +8.9 ps, flat +52.9 / +9.1 ps, insertion 423.8 ps, skew 34.7 ps, SLVT 0.8% and 8.2%, IR drop 1.20% on the top and 1.27% across the levels at 1.2 GHz, 173.3 mW. R71 records the change's effect on each figure.

Release 2.0's figures (R67, da8acf5): tile +157.7 / +53.5 ps setup and +8.4 ps hold, top +198.8 / +94.6 ps and +0.56 ps, flat +49.8 / +7.9 ps, insertion 425.0 ps, skew 39.6 ps, SLVT 0.6% and 7.2%, IR drop 0.24% and 1.20% at 1.2 GHz, 172.3 mW.

Release 1.1's figures at 937.5 ps, for comparison (R52 and its rebuild R65, d760846): tile +24.1 / +8.0 ps, top +89.6 / +6.7 ps, flat +19.5 / +7.0 ps, insertion 416.4 ps, skew 33.2 ps, SLVT tile 2.2% and top 7.4%, IR drop tile 0.22% and top 1.11%.

## Size

The requirements estimated about 26,000 cells per tile and 10,000 of the top's own, about 218,000 in all, for six lanes per tile. Trial synthesis gave fewer cells than planned at every allowed lane count, so `LANES` is 7, the count nearest the planned size (R01). In release 2.1 each tile synthesizes at 833.3 ps to 20,561 cells (3,278.3 um2 with scan flops), and the top's own logic to 6,526, so the engine holds about 171,000 synthesized cells. The spare cells (450 in each tile, 372 in the top) come on top of these and are no part of the function. Seven lanes also give 56 MACs per cycle in place of 48, and the weight buffer needs four 256x32 SRAMs per bank, so the top holds ten buffer SRAMs in place of eight.

## Status

Release 3.0, done so far (R73 to R75):

* Revision 3 is ordinary RTL, model, constraints and extra benches, and the bench of revision 3 is locked. The ECO 2 flow and the `mac_engine-eco2` configurations left the build; their files stand in `eco/release_2_2/` as they ran at a85fa3f, and ECO 1's in `eco/release_1_1/` as they ran at d760846. Release 2.2 is rebuilt from ba421b9 in a clean clone.
* The starting figures of release 2.2 by group and unit at both grades, and its idle figure from an idle run of its own (`make idle-power`, 46.33 mW), in R73.
* Clock gates (specification, section Scan and clock gating): an ICGx5 on each SRAM's clock, enabled by the access and closed in test mode, joined to the leaves' parent nets so that the SRAM pin is the balanced sink; one gate per 16-bit word of the tiles' operand registers; the addend's eight sign copies in one flop. The tile's clock tree uses buffers sized to their load under a BUFx12 root, with leaves of up to 30 sinks and its 30 ps skew bound. A power recovery stage sizes cells down after global routing and repairs setup and hold on the propagated clocks after it.
* Both levels laid out and judged with `--record` (R74, and R75 after the top's ECO round): the tile passes in both grades with its power goals, 11.28 and 10.04 mW against 11.35 and 10.10; the top passes in both grades with its power goals, 153.2 and 139.6 mW against 156.0 and 141.7, with the SRAM views down from 33.8 to 24.9 mW. The idle engine draws 11.57 mW, a quarter of release 2.2's. The project's checks pass on the layouts of R75 in this checkout.
* Review of the change by a reviewer with no part in it (rows R3-1 to R3-5 of the design review), with P-1 to P-5 and the findings H-1 to H-3 of release 2.2: `make signoff` checks its tools and installs pytest first, the integration notes ask a metal-only change for a mask budget and a layer-limited route first, and the gate-level crossing check forces `PASS_DONE`'s first stage and refuses a netlist without it.
* The ECO round judges the timing that sign-off judges (R75). It read the constraints before sign-off's parasitics, so the port budgets' reference pin was ranked without wires, and it read the flow's variant of function mode alone: on the top it read hold at FF as +9.37 ps where sign-off reads +4.53 ps, and repaired nothing. Now sign-off's timer, OpenROAD, judges each of sign-off's modes at SS and FF in a session of its own with the parasitics first (`flow/common/eco_judge.tcl`), the stage stops when a figure differs from sign-off's by more than 0.5 ps (`scripts/eco_agreement.py`), and the router repairs in one session with each mode and corner as a mode of its own. The judgement agreed within 0.28 ps at both levels; the top's round added 626 hold buffers, and sign-off then read hold at FF as +11.9 ps and the flat check +8.6 ps. The same judgement with the SDC read before the parasitics fails the check at both levels (`make tile-eco-order-fails`, `engine-eco-order-fails`, steps of `make signoff`).

Open for release 3.0:

* No `make signoff` from a clean checkout of a release commit has run, so release 3.0 has no verdict with the release bars; its figures under Targets come from runs in this checkout (R75). Listed in `tb/pending`.
* The feeder's operand register and the load FIFO entries keep their enable muxes. Behind clock gates their flops landed 241 ps after the tiles' clock pins in the top's tree (R74), so the top's share of the operand measure is not made.
* The tile's operand gates save clock power only when idle, and their enables from the `step_valid` port are the tile's worst paths on global routes (about +16 ps at 833.3 ps), which limits the sizing's margin to 0 ps. The single gate that they replaced was not tried with the final recovery settings.
* The tile's setup slack at 833.3 ps fell from +56.3 to +26.3 ps, spent by the sizing. No measure of fewer flops beyond the addend's sign copies was made.
* The power recovery runs in a session of its own on ideal clocks, because in a session with propagated clocks the router's repair sized nothing (R74, `tools/log_excerpts.rst`).
* The router reads the project's constraints differently from sign-off even in sign-off's order (R75): on the top, hold at SS +23.52 against +25.63 ps and setup at FF +170.98 against +189.86 ps, because near-tied registers at the mean clock arrival differ by about 2 ps in their early arrival at SS and the two timers rank another one first, and because the router takes a reference pin's capture arrival early where sign-off takes it late. So the ECO round decides on OpenROAD's judgement and the router only repairs; the flow's own timing reports, the flat check and the other project checks that time in the router can differ from sign-off by that much on port paths.
* The top's ECO round aims at the flow's 10 ps hold margin, not at the release's 5 ps: it added 626 hold buffers (30.2 um2) and cost 0.25 ps of setup; a round aimed at 5 ps was not tried.


Closed for release 2.2 (the layouts of commit ba421b9, whose make targets named below are found at that commit; the `eco/` files named below stand under `eco/release_2_2/` in main as they ran at a85fa3f):

* Revision 3 (Interface specification, section Revisions): `FLAGS.PASS_DONE`, set by the result beat with `res_tlast` and cleared by write 1 with `apb_pstrb[0]` or by `rst_n`, crossing into `pclk` through two flops, and `ID` 0x4D43_0703. `rtl/`, `tb/` and `tests/cases` stay release 2.1's and locked; revision 3 is a set of patches in `eco/` (RTL, model, bench, crossing bench, the engine's extra bench, constraints) that make applies to a copy.
* Failing first: the patched bench fails on release 2.1's RTL, on `ID` and on `PASS_DONE`, and passes on revision 3's (13 of 13 runs, with the directed run `test=pass_done`); at gate level the bench's register runs (`apb`, `pass_done`) pass on the ECO'd routed top with the routed tiles and fail on release 2.1's routed top, on `ID` and on `PASS_DONE` (`make eco2-bench-gates` and `eco2-bench-gates-fails`, on R72's build, from commit f91a8e6); CI runs the RTL pair, the patched model's tests, the crossing check of revision 3 with 1,500 clears of the new flag through the late first stage, and the ECO configuration's lock, design, bench, coverage and mutant checks.
* The change in metal alone (`eco/metal.tcl`, `make eco2-layout`) on release 2.1's routed top rebuilt byte for byte: 14 spare gates and 4 spare flops of the spine's and the register file's clusters, cluster 11's BUFx4 as `apb_pwdata[6]`'s input buffer, a one-cycle set path (+459.3 ps at 833.3 ps), no cell added, removed, moved or resized, 45 nets routed again incrementally (one of them a neighbour), V7, M8, V8 and M9 untouched (R71).
* Sign-off configurations `mac_engine-eco2` and `mac_engine-eco2-1200`: the locked top limits, the ECO's own constraints and design file, and a frozen table on release 2.1's routed DEF that keeps the base layers, pins, outline, ports, clock tree and the untouched layers, with goals of no changed cell and a latency of 9.
* Equivalence of the ECO'd netlist with revision 3's RTL in two steps, through a copy with the four flops renamed to their registers, and unequal to release 2.1's RTL. The wiring compared with release 2.1's net by net (`make eco2-wiring`), and the LEF's pins with an abstract of release 2.1's top.
* The project's checks on the ECO'd top: flat timing at both grades, insertion and skew, scan, gate-level latency in 16 of 16 tile and mode pairs, the gate-level crossing check with revision 3, IR drop across the levels; the spare lists mark the 18 used cells and still fail on a lost dont_touch among the rest; the floorplan check lists the used cells and reports the clusters that stay complete (14 of 20).
* Review of the change: rows E-1 to E-9 of the design review, and F-1 (CI now places both levels at the release's eight threads).
* The specification (section Revision 3 in metal alone), the Interface specification's revision table, `FLAGS` and `ID`, and the integration notes' section for release 2.2.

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
* After ECO 2 the register file's four clusters and the spine's two have used cells, so no complete cluster is left in those regions: a function flop of the register file now lies 94.8 um from a complete cluster of its clock and one of the spine 63.4 um, against the 40 um reach. A further change there has fewer cells at hand, and no cell can be added in metal alone (R71).
* ECO 2 changes thirteen metal and via masks, M1 to M7 and V1 to V6: the router put the set path's long nets on M6 and M7. A change held below M6 was not tried, because the router's incremental mode does not take a lower top layer on a routed database.

Known limits, as in release 2.0 where not said otherwise:

* Release 2.2 only: the direct equivalence proof of the ECO'd netlist with revision 3's RTL was inconclusive within its budget, and rested on a copy with the flops renamed. In release 3.0 revision 3 is RTL, and the routed netlists are proved equal to it directly.

* One control mutant of the tile survives: the reset value of a lane's NaN flag inverted (`rtl/mac_lane.sv`, line 251). After a reset the lane's last mode is INT16, so the next FP16 pass restarts and loads the flag afresh, and INT16 results ignore it. By that reasoning no test can observe it, but the sign-off command's prover did not settle it.
* The extra benches count in CI's mutant runs but not at a release, where the sign-off command counts the design's bench alone (28 of 30 at both levels).
* The design's bench bounds a `FLAGS` write's wait states only from above (at most 40), so a handshake that returns to idle before the acknowledge has fallen passes it: the write then completes after 4 wait states instead of 6 and every clear still takes effect. The top's extra bench `tests/engine/mac_engine_clear_tb.sv` checks `apb_pready` in every access phase against a model of the handshake as the Interface specification gives it (section Register file, FLAGS), at both grades' periods, and fails on that fault (`make clear-bench-fails`) and, in a single run that is not a CI step, on four more one-line faults of the handshake (the waiting, request and idle branches' acknowledge tests inverted, and the return's ready value held low). Like the other extra benches it counts in CI's mutant runs, not at a release.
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
| 2.2 (revision 3, ECO 2 in metal alone) | ba421b9 | SIGNOFF PASS, 28 checks passed, in `mac_tile` and in `mac_tile-1200` (release 2.1's tile) | SIGNOFF PASS, 31 checks passed, in `mac_engine-eco2` and in `mac_engine-eco2-1200` | R72, `make signoff` with the release bars from a clean checkout |
| 3.0 (revision 3, power recovery) | not yet signed off | SIGNOFF PASS, 27 checks passed, in `mac_tile` and `mac_tile-1200`, on df1830d's layout with `--record` | SIGNOFF PASS, 29 checks passed, in `mac_engine` and `mac_engine-1200`, the same way, after the ECO round | R75 (R74 before the top's ECO round), not a release run |

Each run is recorded in a later commit, which differs from the signed-off one only in `README.md`, `doc/` and `runs/` (and, for 2.1, a row of `tools/README.rst`; for 2.2, commit f91a8e6 also adds the gate-level bench steps to `make signoff`, run on R72's build). Release 2.2's run rebuilds release 2.1's tile and top from the same commit and checks their routed DEFs against 2.1's digests before the change. A release is rebuilt from its commit in a clean clone with `build/` pointing to an empty folder, by `make signoff`, as R42, R52 and R67 were, and as R65 and R66 rebuilt releases 1.1 and 1.0. Release 1.1 was ECO 1 on the routed top of release 1.0 and rebuilds both from d760846. Inside this project's own checkout an older commit fails the sign-off command's lock check, because the locked files now belong to release 2.1; in a clean clone the lock check has nothing to compare and passes as not applicable.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the tile's unit bench, the stuck-input check of the drain's negation and its bad input, the four-state reset check, the FLAGS clear bench of the top with its bad input (`make clear-bench`, `make clear-bench-fails`), the crossing check of revision 3 and on release 1.0's encoding at 833.3 ps, the sign-off command's lock, design, bench, coverage and mutant checks of both levels (with the extra benches), the bench of the 1.2 GHz grade with every run at 833.3 ps, and both levels' flows through placement at 833.3 ps and eight threads with equivalence, early sign-off by both grades' configurations and the floorplan check with its spare targets and bad inputs, in three lanes side by side (15 of 15 steps in 11.9 minutes on f376680, from a fresh clone with an empty HOME). `make signoff` checks its tools, rebuilds both levels from a clean checkout to GDS at 833.3 ps, runs the sign-off command on each with its release bars in both grades' configurations with an ECO round where one is needed, whose judgement must agree with sign-off's figures within 0.5 ps, proves the routed netlists equal to their RTL, runs the project's checks with their bad inputs, the bench, the clear bench with its bad input, the crossing checks at RTL and gate level and the idle power, and gathers the hand-off views and spare lists of both levels under `build/handoff`. `make idle-power` measures the idle engine, and `make integration-figures` the figures of the integration notes. Release 2.2 is rebuilt from commit ba421b9 in a clean clone, with `build/` a link to an empty folder, by `make signoff`.

It needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD and OpenSTA, Verilator, `patch` and Python 3 with pytest. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in `tools/README.rst`, and only `tools/` names them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL of revision 3, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock-gate cells |
| `tb/` | the top-level testbench of revision 3 (locked), the tile's unit bench, the gate-level latency bench and the open items |
| `model/` | the reference model and its test-vector generator |
| `tests/` | test inputs written by the project (`tests/cases/`), the extra benches of the tile's drain and operands and of the engine's arithmetic, the four-state reset check, the crossing check, the idle power bench and the checks' bad inputs |
| `constraints/` | SDC by level and mode, for both grades |
| `flow/` | floorplan, power grid, scan, clock, routing and ECO scripts and the make targets |
| `signoff/` | sign-off configurations of both grades, the idle measurement configurations, their design files and the locked limits |
| `designs/` | design descriptions of the grade's and the idle measurement's configurations |
| `scripts/` | the project's own checks and measurements |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, run records and the sign-off figures |
| `tools/` | tool names, versions and invocations |
| `eco/` | the scripts, patches, make includes and configurations of ECO 1 (run at commit d760846) and ECO 2 (run at commit a85fa3f, signed off at ba421b9) as they ran; no part of the build or of CI |
