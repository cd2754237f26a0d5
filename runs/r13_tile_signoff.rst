R13: whole sign-off of the routed tile
======================================

The whole sign-off ran on the hand-off layout of R11 (build/mac_tile/final, the synthesized netlist of commit 37c60b2) with ``signoff run signoff/mac_tile.toml --record``, and the top's testbench of commit 13fcf8a, which tests the tile as ``dut.u_tile_0`` and its seven copies. The verdict is FAIL. Every check of the implementation passes, and the only failing check is gatesim, for a reason outside the tile.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack, setup at SS
     - pass
     - +24.1 ps (u_drain.value[1] to u_drain.magnitude[78])
   * - slack, hold at FF
     - pass
     - +8.0 ps, a scan path in lane 6 (partial_shift[3] to decode_shift[0]); +18.4 ps at SS
   * - slack, shift mode
     - pass
     - setup +4,785.5 ps at SS, hold as in the main mode
   * - clocks
     - pass
     - mean insertion 155.8 ps at SS, skew 15.1 ps, port skew 9.3 ps (limit 46.9), clock slew 27.1 ps at TT (limit 60)
   * - electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
     - one exception, 19,379 timed endpoints
   * - equiv, rtl, structure, crossings
     - pass
     - compared with scan_en at 0
   * - placement, grid, routing
     - pass
     - 62.3% of the core, 88,262 um of wire, no router violations
   * - drc
     - pass
     - no violation in 36 of 81 windows
   * - lvs
     - pass
     - metal and vias traced to the cells' pins
   * - power, ir
     - pass
     - 11.10 mW on the workload, 0.22% drop against the specification's 1.0%
   * - bench, coverage, mutants
     - pass
     - 56 MACs per cycle, latency 9 cycles
   * - gatesim
     - fail
     - 24 of 24 items, all from the random start state seed2

Report lines::

    FAIL  gatesim      0 of 24 items passed, 428 s
            fail synth/test=workload: fails from seed2: %Error: mac_engine.sv:548: Assertion failed in mac_engine_tb.dut: tile outputs out of step
    SIGNOFF FAIL mac_tile (not signed off): 25 passed; failed: gatesim

The gate-level runs put the synthesized or the routed tile in place of ``u_tile_0`` and start from four states. Every test passes from seed1, seed3 and all ones (72 runs). From seed2 every run stops at time 0 on the top's assertion that all tiles' outputs move in lockstep. That assertion is disabled only while ``tile_reset`` is high, and ``tile_reset`` is a register of the top, which seed2 starts low, so the assertion compares the tiles' random start states before any reset has acted. The fix belongs in the top's RTL, by holding the assertion off until the first reset has been seen. No change of the tile is needed.

An earlier whole run on the same layout failed bench, coverage and mutants as well, on the register file's test ``reset_apb``, which the top's commit 274fb16 has since mended. The tile's figures did not move between the runs, and runs/signoff.csv holds them.

The sign-off run's own figures are within a few picoseconds of the flow's (R11): setup +24.1 against +19.5 ps and hold +8.0 against +8.4 ps.

Not checked here: DRC outside the 36 sampled windows (another ``--seed`` draws others), devices in LVS (the kit has no LVS deck), antennas (the kit has no rules), and drop with the real bumps, which is the top's.
