# Nantwich-MAC engine

The INT16/FP16 multiply-accumulate array engine of an automotive NPU, in ASAP7 at 937.5 ps (1.0667 GHz) at SS, 0.63 V, 100 C. Eight hardened tiles (`mac_tile`, seven lanes each) sit under a top (`mac_engine`) that holds ten buffer SRAMs, the load, command and result ports and an APB register file. Every lane shares one signed 17x17 multiplier between both modes and accumulates into 80 bits, with a fixed latency of 9 cycles from buffer read address to accumulator update in every tile and mode.

![Routed top: SRAM column on the west, two rows of four tiles about the spine](doc/images/mac_engine.png)

The tile is **signed off** (SIGNOFF PASS, run R15). The top is **not signed off**: its whole run (R24) passes every check but the static IR drop on VSS, 2.56% at best (R25) against the specification's 2.0% share, which stands open in `signoff/pending`.

## Targets and measured results

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 8 MACs per cycle per lane | 56 MACs per cycle at 7 lanes (8.0 per lane) | bench `test=workload` in R15, 5f6c6c9 |
| Read-to-update latency | at most 11 cycles, same in every tile and mode | 9 in both modes, every tile in the same beat | bench `test=workload` in R15, 5f6c6c9 |
| Lanes per tile | 5 to 7, nearest 26,000 cells | 7 (21,617 cells with scan flops; 26,000 is not reached at any allowed count) | R01 bb8ed0d, R15 5f6c6c9 |
| Tile setup at SS, hold at FF (sign-off) | slack not negative | +24.1 ps, +8.0 ps | R15, 5f6c6c9 |
| Tile placed WNS at SS | no worse than -47 ps | +49.3 ps | R02, 208c108 |
| Top placed WNS at SS | no worse than -47 ps | +79.8 ps (placed tile views) | R03, d636b02 |
| Top setup at SS, hold at FF (sign-off) | slack not negative | +115.5 ps, +7.4 ps | R24, 9d7dd69 |
| Clock insertion, pin to any flop, SS with derate | at most 595 ps | 415.2 ps (flat, tiles' flops included) | R23, 9d7dd69 |
| Clock skew, compute domain | at most 100 ps | 31.2 ps | R23, 9d7dd69 |
| Flat timing across the hierarchy | slack not negative | setup +19.5 ps at SS, hold +7.0 ps at FF | R23, 9d7dd69 |
| Static IR drop, tile | 1.0% (share of 3%) | 0.22% | R15, 5f6c6c9 |
| Static IR drop, top | 2.0% (share of 3%) | VDD met, VSS 2.56% (open after three attempts) | R25, 9d7dd69 |
| SLVT share per level | at most 32% | tile 2.2%, top 7.3% | R23, 9d7dd69 |
| Tile utilization | 58% | 58.4% of the core at synthesis with scan flops | R23, 9d7dd69 |
| Channels between tiles | at most 12 um | 10.45 um | R23, 9d7dd69 |

## Status

Closed:

* Specification, interface specification and design-review table (`doc/`), reference model (`model/`).
* RTL of both levels, frozen at commit 5f6c6c9.
* Testbench of twelve runs, coverage and mutants (30 of 30 and 20 of 20 caught), passing in the sign-off command.
* Tile: synthesis, floorplan, scan (two chains), clock tree, routing, GDS, LEF and one Liberty view per corner, ECO stage, SIGNOFF PASS (R15).
* Top: floorplan, seventeen scan chains, clock trunk and local trees, routing with no overflow and no DRC, GDS, equivalence of the routed netlist with the RTL.
* The project's own checks: four-state reset check, scan shift through every chain, flat timing, insertion and skew, SLVT share, utilization, channels.

Open (see `signoff/pending`):

* The top's static drop on VSS, 2.56% against its 2.0% share, at the SRAMs of the west column, after three attempts (R22, R24, R25).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the tile's unit bench, the four-state reset check, the sign-off command's lock, design, bench, coverage and mutant checks, and both levels' flows through placement with equivalence, early sign-off and the floorplan check, in about 20 minutes. `make signoff` rebuilds every level from a clean checkout to GDS, runs the sign-off command on both, an ECO round on the tile when its run leaves violations, and the project's own checks, and gathers the hand-off views under `build/handoff`. Each of its steps has been run on its own (runs R11 to R25), but not yet the whole chain as one command from a clean checkout.

It needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator and Python 3 with pytest. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in `tools/README.rst`, and only `tools/` names them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the top-level testbench and the tile's unit bench |
| `model/` | the reference model and its test-vector generator |
| `tests/` | test inputs written by the project (`tests/cases/`), the four-state reset check and the checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, clock, routing and ECO scripts and the make targets |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, run records and the sign-off figures |
| `tools/` | tool names, versions and invocations |
