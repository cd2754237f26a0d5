R67: release 2.0, one make signoff from a clean checkout of da8acf5
===================================================================

Commit da8acf5 was cloned into an empty folder inside the project's workspace, ``build/`` was made a link to an empty folder, and ``make signoff`` ran once. It built the tile to GDS at 833.3 ps and signed it off by ``mac_tile-1200`` and ``mac_tile`` side by side, wrote the tile's views, built the top to GDS on them and signed it off by ``mac_engine-1200`` and then ``mac_engine``, all four with the release bars and their figures compared with ``runs/signoff.csv``. Then came the engine floorplan's limits, the equivalence of both routed netlists with their RTL, the project's checks at 833.3 ps and their bad inputs, the crossing check on revision 2 and on release 1.0's status encoding at RTL and at gate level, the broadcast figures, the worst paths, the pictures, the hand-off views and the bump trial. CI's run of the same commit (``.ci/run`` in a fresh clone with an empty HOME) shared the machine for the first 31 minutes at a lower priority and passed 11 of 11 steps. The whole run took 2 hours 14 minutes (8,058 s of steps), 101 minutes of it in the top's two sign-off runs one after the other.

.. code-block:: text

   PASS tile-final (114 s)
   PASS tile-closed (1479 s)
   PASS tile-views (20 s)
   PASS engine-final (136 s)
   PASS engine-closed (6035 s)
   PASS engine-floorplan-limits (34 s)
   PASS tile-equivalence (8 s)
   PASS engine-equivalence (3 s)
   PASS checks (80 s)
   PASS checks-selftest (63 s)
   PASS crossing-check (6 s)
   PASS crossing-check-fails (2 s)
   PASS crossing-check-gates (9 s)
   PASS crossing-check-gates-fails (10 s)
   PASS broadcast-report (26 s)
   PASS worst-paths (0 s)
   PASS tile-picture (8 s)
   PASS engine-picture (8 s)
   PASS engine-picture-mesh (8 s)
   PASS handoff (9 s)
   PASS engine-bump-trial (0 s)
   21 passed, 0 failed

   SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mac_tile-1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mac_engine-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mac_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run's record check passed (17 of 17 items for the tile, 19 of 19 for the top). Neither level needed an ECO round: the ECO stage, which times the layout with the grade's sign-off parasitics in the router's own timer, found nothing to fix (tile: setup +53.4 ps, hold +8.4 ps; top: setup +88.5 ps, hold +5.9 ps; no slew, load or fanout violation). The lock check passed at both levels, since the clone stands in the project's workspace. ``frozen``, ``antenna``, ``rebuilt`` and ``faults`` have nothing to judge: no configuration freezes a layout, ASAP7 has no antenna rules, no view is listed as rebuilt and the project lists no faults of its own.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mac_tile``
     - ``mac_tile-1200``
     - ``mac_engine``
     - ``mac_engine-1200``
   * - Period
     - 937.5 ps
     - 833.3 ps
     - 937.5 ps
     - 833.3 ps
   * - Setup slack at SS, function mode
     - +157.7 ps
     - +53.5 ps
     - +198.8 ps
     - +94.6 ps
   * - Hold slack at FF
     - +8.4 ps
     - +8.4 ps
     - +0.56 ps
     - +0.56 ps
   * - Clock insertion, mean / skew, the level's own flops
     - 165.2 / 10.5 ps
     - 165.2 / 10.5 ps
     - 377.8 / 16.4 ps
     - 377.8 / 16.4 ps
   * - Power at TT, workload (the top counts each tile with its grade's run)
     - 11.1 mW
     - 12.5 mW
     - 156.5 mW
     - 172.3 mW
   * - Static IR drop, worst rail
     - 0.21%
     - 0.24%
     - 1.12%
     - 1.20%
   * - Synthesized cells
     - 20,561
     - 20,561
     - 6,395
     - 6,395
   * - Latency, bench
     - 9 cycles
     - 9 cycles
     - 9 cycles
     - 9 cycles
   * - Mutants caught, all / control (the design's bench alone at a release)
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20

The project's checks, at 833.3 ps:

.. code-block:: text

   PASS setup func slow: WNS 49.8 ps, TNS 0.0 ps, worst path u_tile_5/gen_lane[3].u_lane.partial_carry_5$_DFF_P_/QN -> u_tile_5/gen_lane[3].u_lane.product[33]$_DFF_P_/D
   PASS hold func fast: WNS 7.9 ps, TNS 0.0 ps, worst path scan_in[8] -> u_tile_4/wgt_in[36]$_DFF_P_/SI
   PASS setup shift slow: WNS 257.4 ps, TNS 0.0 ps, worst path rst_n -> u_reset_sync.stage1$_DFF_P_/D
   PASS hold shift fast: WNS 7.9 ps, TNS 0.0 ps, worst path scan_in[8] -> u_tile_4/wgt_in[36]$_DFF_P_/SI
   PASS insertion func slow: 425.0 ps at u_tile_7/gen_lane[6].u_lane.product[2]$_DFF_P_/CLK over 32422 clock pins (limit 595 ps)
   PASS skew func slow: 39.6 ps, from 385.4 ps at u_result.drop_count[0]$_SDFFE_PP0P_/CLK to 425.0 ps at u_tile_7/gen_lane[6].u_lane.product[2]$_DFF_P_/CLK (limit 100 ps)
   PASS vt_mix mac_tile: SLVT 129 of 22272 standard cells = 0.6% (limit 32%), LVT 22143, RVT 0, excluded 10453 fill, 976 tap, 11177 decap
   PASS vt_mix mac_engine: SLVT 1154 of 16031 standard cells = 7.2% (limit 32%), LVT 14877, RVT 0, excluded 10984 fill, 9152 tap, 93834 decap
   PASS utilization: 58.02% (target 58% +/- 0.5 point)
   PASS square: die sides differ by 0.000 um (limit one site, 0.054 um), core sides by 0.216 um
   PASS channels: widest plain channel 11.392 um (limit 12 um, tile 79.328 x 79.328 um, 6 channels)
   PASS scan_shift mac_tile: 2 chains, 3834 flops, longest 1917, pattern of 33 bits before and after a capture 10 ns after scan_en fell and 10 ns before the next shift edge (settling 3.75 ns)
   PASS scan_shift mac_engine: 17 chains, 32496 flops, longest 2026, pattern of 33 bits before and after a capture 10 ns after scan_en fell and 10 ns before the next shift edge (settling 3.75 ns)
   PASS latency: 16 of 16 tile and mode pairs at 9 cycles
   engine-floorplan-limits: a tile of 81.0 um passes; 81.1 um fails (channels of 9.370 um, less than the 9.5 um minimum)
   crossing: 4000 reads, 0 failed                          (revision 2, RTL and routed netlist, 833.3 ps)
   FAIL crossing: QUEUE_COUNT read 3, allowed 1 or 2, ...   (release 1.0's encoding, as it must, RTL and netlist)
   tile-equivalence, engine-equivalence: Verdict: EQUIVALENT (exit 0)
   broadcast: one copy of every broadcast and control register; restart reaches 4480 accumulator bits, setup 379.1 ps, hold 58.5 ps at FF
   PASS manifest: 28 files, 187,903,609 bytes
   bump trial: passed

The flat setup figure includes the ports: the engine's SDC gives every load, command and result port its budget, so ``wgt_tready``, which read -30.2 ps flat at 833.3 ps on release 1.1's layouts (design review, row G-2), has at least +49.8 ps. The checks' bad inputs (``make checks-selftest``) each failed as they should.

Worst paths
-----------

``make worst-paths`` read the grade's sign-off runs and the flat logs of function mode:

.. list-table::
   :header-rows: 1

   * - Path
     - Start
     - End
     - Slack
     - Stages
   * - Tile, setup at SS
     - ``gen_lane[3].u_lane.partial_carry_5``
     - ``gen_lane[3].u_lane.product[33]``
     - +53.5 ps
     - 20 logic, no buffer (the product's prefix adder)
   * - Tile, hold at FF
     - ``gen_lane[2].u_lane.aligned[70]``
     - ``gen_lane[2].u_lane.addend_ones[36]``
     - +8.4 ps
     - none
   * - Top, setup at SS
     - ``wgt_tlast`` (port, 420 ps budget)
     - ``u_wgt_load.tready_q``
     - +94.6 ps
     - 3 logic, 3 buffers
   * - Top, hold at FF
     - ``scan_in[8]``
     - ``u_tile_4`` (``scan_in[0]``)
     - +0.56 ps
     - 2 buffers
   * - Flat, setup at SS
     - ``u_tile_5/gen_lane[3].u_lane.partial_carry_5``
     - ``u_tile_5/gen_lane[3].u_lane.product[33]``
     - +49.8 ps
     - 20 logic, no buffer
   * - Flat, hold at FF
     - ``scan_in[8]``
     - ``u_tile_4/wgt_in[36]`` (scan input)
     - +7.9 ps
     - 3 buffers

The report opens the top's function-mode reports with the timer's note STA-1010 (``clk`` and ``pclk`` have no common period at 833.3 ps), which it prints as a note since commit da8acf5 (R64).

The top's hold of +0.56 ps is on the one port that enters a tile's scan chain straight from the pin, at FF. Flat timing, which times the tile's own input buffers in place of the tile's Liberty arcs, reads +7.9 ps on the same path. It is the thinnest margin of the release and is positive at every corner in both modes.

Pictures
--------

``doc/images/mac_engine.png`` and ``doc/images/mac_tile.png`` are this run's (byte for byte the same as R64's) ``build/engine/engine.png`` and ``build/mac_tile/tile.png``, drawn by ``make engine-picture`` and ``make tile-picture`` without the supply nets.
