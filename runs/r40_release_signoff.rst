R40: one make signoff from a clean checkout
===========================================

``make signoff`` ran as one command on a fresh clone of commit 4ab7bda, with ``build/`` a link to an empty folder, on this machine (15 cores, 47 GB). It took 37 minutes 45 seconds of wall clock and at most 7.8 GB of memory, and every step passed. Both levels gave SIGNOFF PASS, and neither needed an ECO round. The only change in the clone afterwards was ``runs/signoff.csv``, which the two ``--record`` runs rewrite, and which is committed from it.

.. code-block:: text

   PASS tile-final (89 s)
   PASS tile-closed (573 s)
   PASS tile-views (11 s)
   PASS engine-final (90 s)
   PASS engine-closed (1356 s)
   PASS tile-equivalence (5 s)
   PASS engine-equivalence (2 s)
   PASS checks (56 s)
   PASS checks-selftest (43 s)
   PASS broadcast-report (18 s)
   PASS tile-picture (6 s)
   PASS engine-picture (8 s)
   PASS handoff (8 s)
   13 passed, 0 failed

   SIGNOFF PASS mac_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mac_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   tile ECO:   before: setup 24.1 ps, hold 8.0 ps, 0 slew, load or fanout violations
               nothing to fix
   engine ECO: before: setup 88.8 ps, hold 7.9 ps, 0 slew, load or fanout violations
               nothing to fix

The top's whole run took 22 minutes, most of it in DRC (1,344 s), and the tile's 9.5 minutes.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack at SS
     - +24.1 ps
     - +89.6 ps
   * - Hold slack at FF
     - +8.0 ps
     - +6.7 ps
   * - Static IR drop
     - 0.22%, share 1.0%
     - 1.11% on VSS (7.8 mV), 0.97% on VDD (6.8 mV), share 2.0%
   * - Synthesized cells
     - 21,617
     - 6,530
   * - Placed cells, with taps, fill and decap left out
     - 23,346
     - 16,048
   * - Die
     - 80.273 x 80.273 um (6,443.75 um2)
     - 429.408 x 211.680 um
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Power on the workload at TT
     - 11.1 mW
     - 156.4 mW
   * - Bench throughput and latency
     - 56 MACs per cycle, 9 cycles
     - 56 MACs per cycle, 9 cycles
   * - Mutants caught, all and control
     - 100%, 95% (19 of 20)
     - 100%, 100%

Project checks
--------------

.. code-block:: text

   PASS setup func slow: WNS 19.5 ps, TNS 0.0 ps
   PASS hold func fast: WNS 7.0 ps, TNS 0.0 ps
   PASS insertion func slow: 416.4 ps over 32366 clock pins (limit 595 ps)
   PASS skew func slow: 33.2 ps (limit 100 ps)
   PASS vt_mix mac_tile: SLVT 511 of 23346 standard cells = 2.2% (limit 32%)
   PASS vt_mix mac_engine: SLVT 1189 of 16048 standard cells = 7.4% (limit 32%)
   PASS utilization: 58.37% (target 58% +/- 1 point)
   PASS channels: widest plain channel 10.447 um (limit 12 um)
   PASS scan_shift mac_tile: 2 chains, 3827 flops, longest 1914, with a capture (settling 3.75 ns)
   PASS scan_shift mac_engine: 17 chains, 32440 flops, longest 2023, with a capture (settling 3.75 ns)
   PASS latency: 16 of 16 tile and mode pairs at 9 cycles
   PASS broadcast registers mac_engine: as many flops as RTL register bits at every stage
   PASS broadcast registers mac_tile: as many flops as RTL register bits at every stage

Both routed netlists were proved equivalent to the RTL (``tile-equivalence``, ``engine-equivalence``: EQUIVALENT, exit 0). The 25 bad inputs of the checks failed as they should, and the hand-off views passed their own checks. Flat hold inside the tiles (+7.0 ps, a scan path into tile 4) reads 1 ps under the tile's own +8.0 ps, as the specification's margin allows. The flat figures come from the flow's extraction, and the sign-off figures from the sign-off command's own.

The tile's one surviving control mutant inverts the reset value of lane 0's NaN flag (``rtl/mac_lane.sv``, line 222). A lane restarts when a pass's mode differs from its last pass, and a reset sets the last mode to INT16, so the first FP16 pass after a reset always loads the flag afresh, and INT16 results do not read it. The mutant is therefore not observable at the ports, by that reasoning, though the sign-off command's prover did not settle it. A trial bench check, an FP16 pass without clear right after a reset with every lane compared, passed with the mutant in all lanes, which agrees, and was not kept.

What this run did not cover: the tile unit bench and the four-state reset check, which CI runs, a chip-level run with the hand-off views, and test pattern generation.
