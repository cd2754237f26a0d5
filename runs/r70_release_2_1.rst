R70: release 2.1, one make signoff from a clean checkout of bf9042d
===================================================================

Commit bf9042d was cloned into an empty folder inside the project's workspace, ``build/`` was made a link to an empty folder, and ``make signoff`` ran once. It built the tile to GDS at 833.3 ps with its spare clusters and signed it off by ``mac_tile-1200`` and ``mac_tile`` side by side, wrote the tile's views, built the top to GDS on them and signed it off by ``mac_engine-1200`` and ``mac_engine``, now also side by side, all four with the release bars and their figures compared with ``runs/signoff.csv`` (R69's records). Then came the engine floorplan's limits, the equivalence of both routed netlists with their RTL, the project's checks at 833.3 ps with the spare targets and the IR drop across the levels, their bad inputs, the crossing check on revision 2 and on release 1.0's status encoding at RTL and at gate level, the broadcast figures, the worst paths, the pictures, the hand-off views with the spare lists and the bump trial. The whole run took 84 minutes (5,069 s), 54 minutes of it in the top's two sign-off runs, against 2 hours 14 minutes for R67, whose top runs went one after the other.

.. code-block:: text

   PASS tile-final (100 s)
   PASS tile-closed (1316 s)
   PASS tile-views (13 s)
   PASS engine-final (119 s)
   PASS engine-closed (3234 s)
   PASS engine-floorplan-limits (35 s)
   PASS tile-equivalence (6 s)
   PASS engine-equivalence (3 s)
   PASS checks (83 s)
   PASS checks-selftest (75 s)
   PASS crossing-check (3 s)
   PASS crossing-check-fails (3 s)
   PASS crossing-check-gates (8 s)
   PASS crossing-check-gates-fails (8 s)
   PASS broadcast-report (26 s)
   PASS worst-paths (1 s)
   PASS tile-picture (7 s)
   PASS engine-picture (7 s)
   PASS engine-picture-mesh (9 s)
   PASS handoff (10 s)
   PASS engine-bump-trial (1 s)
   21 passed, 0 failed

   SIGNOFF PASS mac_tile-1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mac_engine-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mac_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run's record check passed (17 of 17 items for the tile, 19 of 19 for the top). The routed DEFs of both levels are byte for byte those of R69's record runs. Neither level needed an ECO round: the ECO stage found nothing to fix (tile: setup +55.5 ps, hold +9.1 ps; top: setup +69.9 ps, hold +8.9 ps, in the router's timer with the grade's sign-off parasitics; no slew, load or fanout violation). The lock check passed at both levels, since the clone stands in the project's workspace.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mac_tile``
     - ``mac_tile-1200``
     - ``mac_engine``
     - ``mac_engine-1200``
   * - Setup slack at SS
     - +160.5 ps
     - +56.3 ps
     - +178.7 ps
     - +74.5 ps
   * - Hold slack at FF
     - +9.1 ps
     - +9.1 ps
     - +8.9 ps
     - +8.9 ps
   * - Clock arrival, mean / skew, the level's own flops
     - 164.8 / 9.4 ps
     - 164.8 / 9.4 ps
     - 383.5 / 19.3 ps
     - 383.5 / 19.3 ps
   * - Power at TT, workload
     - 11.22 mW
     - 12.62 mW
     - 157.4 mW
     - 173.3 mW
   * - Static IR drop, worst rail
     - 0.21%
     - 0.24%
     - 1.12%
     - 1.20%

The project's checks, at 833.3 ps (excerpt):

.. code-block:: text

   PASS setup func slow: WNS 52.9 ps, TNS 0.0 ps, worst path u_tile_7/last_mode$_SDFFE_PP0P_/QN -> u_tile_7/gen_lane[2].u_lane.acc[46]$_SDFF_PP0_/D
   PASS hold func fast: WNS 9.1 ps, TNS 0.0 ps, worst path scan_in[16] -> spare_reset_14_flop_0/SI
   PASS insertion func slow: 423.8 ps at u_tile_7/gen_lane[1].u_lane.product[0]$_DFF_P_/CLK over 32643 clock pins (limit 595 ps)
   PASS skew func slow: 34.7 ps, from 389.1 ps at u_feeder.feed_act[120]$_DFFE_PP_/CLK to 423.8 ps at u_tile_7/gen_lane[1].u_lane.product[0]$_DFF_P_/CLK (limit 100 ps)
   PASS vt_mix mac_tile: SLVT 181 of 22817 standard cells = 0.8% (limit 32%)
   PASS vt_mix mac_engine: SLVT 1355 of 16463 standard cells = 8.2% (limit 32%)
   spares 450 cells, 47.7 um2, 0.85% of the rows, not counted in the utilization
   PASS utilization: 58.02% (target 58% +/- 0.5 point)
   PASS channels: widest plain channel 11.392 um (limit 12 um, tile 79.328 x 79.328 um, 6 channels)
   spares: 25 complete clusters of 25, 47.7 um2, 1.37% of the function's 3481.1 um2 and 0.85% of the rows
   spares: core: 25 clusters on clk, farthest function flop 16.6 um
   floorplan tile: PASS (0 faults)
   spares: 20 complete clusters of 20, 42.0 um2, 2.23% of the function's 1882.0 um2 and 0.14% of the rows
   spares: column: 8 clusters on clk, farthest function flop 30.3 um
   floorplan top: PASS (0 faults)
   PASS scan_shift mac_tile: 2 chains, 3859 flops, longest 1930
   PASS scan_shift mac_engine: 17 chains, 32723 flops, longest 2041
   PASS latency: 16 of 16 tile and mode pairs at 9 cycles
   PASS ir_hierarchy: worst VSS at u_tile_4, 8.89 mV = 1.27% (budget 3%)
   tile-equivalence, engine-equivalence: Verdict: EQUIVALENT (exit 0)
   PASS manifest: 30 files, 189,640,461 bytes

The hand-off holds the spare lists of both levels (``mac_tile_spares.csv``, 450 cells, and ``mac_engine_spares.csv``, 372 cells). The checks' bad inputs each failed as they should, the new ones among them:

.. code-block:: text

   self-test spares_spine: failed as it should:
       FAIL spares: region spine has no complete cluster
   self-test spares_tie: failed as it should:
       FAIL spares: input A of spare_core_0_buffer_0 is not on a TIELO cell
   self-test spare_list_loose: failed as it should:
       FAIL spare list: not dont_touch: spare_core_0_nand2_0
   self-test ir_no_terminal: failed as it should:
       FAIL ir_hierarchy: build/ir/bad/top/ir/VSS.voltage.csv: no terminal for u_tile_4

The sign-off command printed no note about the spare cells. R69 records their effect against R67 and the worst paths, which this run repeats.

Pictures
--------

``doc/images/mac_engine.png`` and ``doc/images/mac_tile.png`` are this run's ``build/engine/engine.png`` and ``build/mac_tile/tile.png``, drawn by ``make engine-picture`` and ``make tile-picture`` without the supply nets.
