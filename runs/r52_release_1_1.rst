R52: release 1.1, one make signoff from a clean checkout of d760846
===================================================================

Commit d760846 was cloned into an empty folder, ``build/`` was made a link to an empty folder, and ``make signoff`` ran once. It built the tile to GDS and signed it off, built the release 1.0 top on the tile's views, applied ECO 1 to it, signed off the ECO'd top, and ran every project check, the crossing check on both revisions, the pictures and the hand-off views. Both sign-off runs used the sign-off command's release bars (``--release``) and compared their figures with ``runs/signoff.csv``. The whole run took 51 minutes 30 seconds of wall clock, 29 of them in the ECO'd top's sign-off.

.. code-block:: text

   PASS tile-final (108 s)
   PASS tile-closed (824 s)
   PASS tile-views (17 s)
   PASS engine-final (133 s)
   PASS eco1-layout (32 s)
   PASS eco1-closed (1741 s)
   PASS tile-equivalence (6 s)
   PASS engine-equivalence (3 s)
   PASS eco1-equivalence (4 s)
   PASS eco1-equivalence-fails (15 s)
   PASS checks (73 s)
   PASS checks-selftest (60 s)
   PASS crossing-check (1 s)
   PASS crossing-check-fails (2 s)
   PASS crossing-check-gates (6 s)
   PASS crossing-check-gates-fails (7 s)
   PASS broadcast-report (24 s)
   PASS worst-paths (1 s)
   PASS tile-picture (7 s)
   PASS engine-picture (9 s)
   PASS engine-picture-mesh (9 s)
   PASS handoff (7 s)
   PASS engine-bump-trial (1 s)
   23 passed, 0 failed

   SIGNOFF PASS mac_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mac_engine-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check is not applicable in a clone outside the project's workspace, which has no lock folder beside it. In the project's checkout it passes at both levels. Both record checks found every figure within 2% of the record, the tile's of R40 and the ECO'd top's of R51.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top after ECO 1
   * - Setup at SS / hold at FF, function mode (sign-off)
     - +24.1 / +8.0 ps
     - +89.6 / +6.7 ps
   * - Flat setup at SS / hold at FF, function mode
     - +19.5 / +7.0 ps (both levels together)
     -
   * - Static IR drop, VDD / VSS
     - 0.22% / 0.22%
     - 0.97% / 1.11%
   * - Power on the workload at TT
     - 11.1 mW
     - 156.4 mW
   * - Synthesized cells / placed cells
     - 21,617 / 23,346
     - 6,489 (revision 2's reference) / 16,066
   * - Coverage, lines / branches
     - 100% / 100%
     - 98.8% / 97.7%
   * - Mutants caught, all / control
     - 100% / 95% (19 of 20)
     - 100% / 100%
   * - ECO 1: cells added, removed, moved, resized; nets rerouted
     -
     - 19, 1, 0, 0; 72

The project's checks on the ECO'd top:

.. code-block:: text

   PASS insertion func slow: 416.4 ps at u_tile_7/gen_lane[4].u_lane.product_nan$_DFF_P_/CLK over 32366 clock pins (limit 595 ps)
   PASS skew func slow: 33.2 ps, from 383.3 ps at u_feeder.feed_act[52]$_DFFE_PP_/CLK to 416.4 ps at u_tile_7/gen_lane[4].u_lane.product_nan$_DFF_P_/CLK (limit 100 ps)
   PASS vt_mix mac_engine: SLVT 1189 of 16066 standard cells = 7.4% (limit 32%), LVT 14877, RVT 0, excluded 14948 fill, 9156 tap, 88783 decap
   PASS scan_shift mac_engine: 17 chains, 32440 flops, longest 2023, pattern of 33 bits before and after a capture 10 ns after scan_en fell and 10 ns before the next shift edge (settling 3.75 ns) (15 s)
   PASS latency: 16 of 16 tile and mode pairs at 9 cycles
   crossing: 4000 reads, 0 failed                                          (revision 2, RTL and ECO'd netlist)
   FAIL crossing: QUEUE_COUNT read 3, allowed 2 or 1, read at pclk cycle 91 (453.800 ns), sampled at cycle 88   (release 1.0, RTL, as it must)
   eco1-equivalence: Verdict: EQUIVALENT (exit 0)
   eco1-equivalence-fails: Found difference for PO: apb_prdata[0] (index 0)
   PASS manifest: 20 files, 191,213,364 bytes
   bump trial: passed

The checks' 30 bad inputs each failed as they should. The tile's surviving control mutant is the one recorded since R40 (the reset value of a lane's NaN flag, which no test can observe).

Worst paths
-----------

``make worst-paths`` read both sign-off runs and the flat logs:

.. list-table::
   :header-rows: 1

   * - Path
     - Start
     - End
     - Slack
     - Stages
   * - Tile, setup at SS
     - ``u_drain.value[1]``
     - ``u_drain.magnitude[78]``
     - +24.1 ps
     - 27 logic, no buffer
   * - Tile, hold at FF
     - ``gen_lane[6].u_lane.partial_shift[3]``
     - ``gen_lane[6].u_lane.decode_shift[0]`` (scan input)
     - +8.0 ps
     - none
   * - Top, setup at SS
     - ``u_tile_7`` (``nan_input``)
     - ``u_regs.flags[0]``
     - +89.6 ps
     - 3 logic, 13 buffers
   * - Top, hold at FF
     - ``scan_in[8]``
     - ``u_tile_4`` (``scan_in[0]``)
     - +6.7 ps
     - 2 buffers
   * - Flat, setup at SS
     - ``u_tile_7/u_drain.value[1]``
     - ``u_tile_7/u_drain.magnitude[78]``
     - +19.5 ps
     - 27 logic, no buffer
   * - Flat, hold at FF
     - ``scan_in[8]``
     - ``u_tile_4/gen_lane[3].u_lane.act_operand[9]`` (scan input)
     - +7.0 ps
     - 3 buffers

* Tile setup. The drain takes the magnitude of the 80-bit accumulator value (``value_sign ? -value : value``), and synthesis made the negation's carry a ripple of 27 AND stages of 20 to 36 ps each, after a clock-to-output of 77 ps. The multiplier is not the limit. Next for margin: a parallel-prefix carry for the negation, or a one's complement in this stage with the +1 folded into the rounding of the next, which keeps the drain's latency.
* Tile hold. A scan hop with no cell between the launching flop's QN and the next flop's scan input, where the two flops hang on different lane clock gates: the capture clock arrives 16 ps after the launch clock against 30 ps of clock-to-output. Next: order the chain so that neighbours share a clock gate, or put a hold buffer on the hop.
* Top setup. The NaN-input event of tile 7, at the east end of the die, is registered inside the tile 297 ps after the clock (its insertion delay and clock-to-output), crosses the die in 13 repeaters (about 480 ps of wire and buffers) and is merged with the other tiles' events by an OR4 and an OR5 ahead of the sticky flag in the register file at the southwest. Next: place the flag's merge nearer the tiles or register the merged event once near the spine, which delays a sticky flag by one cycle and needs a check against the Interface specification's FLAGS timing.
* Top hold. ``scan_in[8]`` has an early input delay of 0 from the mean clock arrival and reaches tile 4's ``scan_in[0]`` through two buffers, against the tile view's hold time of 87.1 ps there. It matters in shift mode only. Next: a delay cell on the top's scan input feeds, or an early input budget for the scan ports from the tester's timing.
* Flat setup and hold are the same two paths as the tile's setup and the top's hold. Setup reads 4.6 ps worse than in the tile alone, from the real clock of tile 7 and the constraints' derate, and hold agrees with the top's sign-off within 0.3 ps, so the tile's hold view holds.

What was not run
----------------

No chip-level run used the hand-off views, no test pattern generation was run, and no pad was drawn over the engine by a chip-level tool (the bump trial checks pad boxes against the LEF). The paths through the SRAMs rest on their typical-only views.
