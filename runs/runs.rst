Runs
====

One row for each run that decided something. Timing is at SS (setup) and FF (hold) with the specification's uncertainty and 5% OCV, in ps. Records of each run are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - tile
     - bb8ed0d
     - synthesis at 5, 6 and 7 lanes
     - met (estimate)
     - 0
     - not run
     - not run
     - not run
     - 1,820 / 2,145 / 2,465
     - r01_lanes.rst
   * - R02
     - tile
     - 208c108
     - detailed placement
     - +49.3
     - 0
     - not run
     - not run
     - not run
     - 3,408 cells, 6,505 die
     - r02_tile_place.rst
   * - R03
     - top
     - d636b02
     - detailed placement
     - +79.8 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 1,053 cells, 90,900 die
     - r03_engine_place.rst
   * - R10
     - tile
     - 37c60b2
     - clock tree
     - +22.3
     - 0
     - +10.0
     - not run
     - not run
     - 3,548
     - r10_tile_cts.rst
   * - R11
     - tile
     - 37c60b2
     - detailed route, fill, GDS
     - +19.5
     - 0
     - +8.4
     - 0
     - 0
     - 3,601
     - r11_tile_route.rst
   * - R12
     - tile
     - 37c60b2
     - abstract LEF and Liberty views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r12_tile_views.rst
   * - R13
     - tile
     - 13fcf8a
     - whole sign-off: FAIL on gatesim only
     - +24.1
     - 0
     - +8.0
     - 0
     - 0
     - 3,572
     - r13_tile_signoff.rst
   * - R14
     - tile
     - 13fcf8a
     - ECO stage: nothing to fix
     - +24.1
     - 0
     - +8.0
     - 0
     - 0
     - 3,572
     - r14_tile_eco.rst
   * - R15
     - tile
     - 5f6c6c9
     - whole sign-off: PASS
     - +24.1
     - 0
     - +8.0
     - 0
     - 0
     - 3,572
     - r15_tile_signoff_pass.rst
   * - R20
     - top
     - 13691cc
     - clock trunk and local trees
     - +125.8
     - 0
     - +10.0
     - not run
     - not run
     - n/a
     - r20_engine_cts.rst
   * - R21
     - top
     - 13691cc
     - detailed route, GDS
     - +91.3
     - 0
     - +5.8
     - 0
     - 0
     - n/a
     - r21_engine_route.rst
   * - R22
     - top
     - 13691cc
     - sign-off: FAIL (ir, equiv, rtl, gatesim, levels, record)
     - +96.9
     - n/a
     - +4.0
     - 0
     - 0
     - n/a
     - r22_engine_signoff.rst
   * - R23
     - top
     - 9d7dd69
     - scan order after the tiles, rebuilt to GDS, project checks
     - +105.3 (flow)
     - 0
     - +3.2 (flow)
     - 0
     - 0
     - n/a
     - r23_engine_restitch.rst
   * - R24
     - top
     - 9d7dd69
     - whole sign-off: OPEN on the VSS drop
     - +115.5
     - 0
     - +7.4
     - 0
     - 0
     - 1,854 cells
     - r24_engine_signoff.rst
   * - R25
     - top
     - 9d7dd69
     - power and IR with ground bumps over the SRAM column: VSS 2.56%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r25_engine_bumps.rst
   * - R26
     - top
     - 2e1040e
     - M8 and M9 mesh at 5 um per rail, rebuilt to GDS, power and IR: VSS 1.11%, VDD 0.97%
     - +86.5 (flow)
     - 0
     - +9.2 (flow)
     - 1 track, routed clean
     - 0
     - n/a
     - r26_engine_grid.rst
   * - R27
     - top
     - 2e1040e
     - ECO round on the routed top, forced with a 15 ps hold limit (trial, not kept)
     - +86.3
     - 0
     - +16.8
     - n/a
     - 0
     - n/a
     - r27_engine_eco.rst
   * - R30
     - both
     - layouts of R15 and R24
     - broadcast record and gate-level latency
     - +158.7 (weight broadcast)
     - n/a
     - +18.2 (weight broadcast)
     - n/a
     - n/a
     - n/a
     - r30_broadcast.rst
   * - R40
     - both
     - 4ab7bda
     - one make signoff from a clean checkout: SIGNOFF PASS at both levels
     - +24.1 tile, +89.6 top
     - 0
     - +8.0 tile, +6.7 top
     - 0
     - 0
     - 6,443.75 tile die, 90,897 top die
     - r40_release_signoff.rst
   * - R41
     - both
     - cea686a
     - make signoff with --record and --release: refused by the sign-off command
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r42_release_bars.rst
   * - R42
     - both
     - 568c5d5
     - one make signoff with the release bars from a clean checkout: SIGNOFF PASS at both levels, figures equal to R40
     - +24.1 tile, +89.6 top
     - 0
     - +8.0 tile, +6.7 top
     - 0
     - 0
     - 6,443.75 tile die, 90,897 top die
     - r42_release_bars.rst
   * - R50
     - top
     - 2c61209
     - crossing check of STATUS.QUEUE_COUNT: fails on release 1.0 (257 of 4,000 reads at RTL, 207 on the routed netlist), passes on revision 2 at RTL and on the ECO'd netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r50_eco1_crossing.rst
   * - R51
     - top
     - 335078c
     - ECO 1 on the routed 1.0 top (19 cells added, 1 removed, 72 nets rerouted) and its whole sign-off with --record: SIGNOFF PASS
     - +89.6
     - 0
     - +6.7
     - n/a (incremental route)
     - 0
     - 90,897 die, 1,860.9 cells
     - r51_eco1.rst
   * - R52
     - both
     - d760846
     - release 1.1: one make signoff with the release bars from a clean checkout, ECO 1 included: SIGNOFF PASS for the tile and the ECO'd top, 23 of 23 steps
     - +24.1 tile, +89.6 top
     - 0
     - +8.0 tile, +6.7 top
     - 0
     - 0
     - 6,443.75 tile die, 90,897 top die
     - r52_release_1_1.rst
   * - R60
     - tile, top
     - c01e029
     - revision 2 synthesized, placed and routed at 833.3 ps on the 1.1 floorplans; grade's sign-off timing and flat check
     - +51.2 tile, +82.4 top, +48.3 flat
     - 0
     - +7.9 tile, +3.3 top, +7.2 flat
     - 0
     - not run
     - 3,388.3 tile cells with scan flops
     - r60_grade_first_data.rst
   * - R61
     - tile
     - 5c8f962
     - restructured arithmetic, release 2.0 RTL freeze, tile routed at 833.3 ps on its new outline; grade's sign-off timing
     - +53.5
     - 0
     - +8.4
     - 0
     - not run
     - 3,278.3 cells with scan flops, 6,292.9 die
     - r61_tile_arithmetic.rst
   * - R62
     - tile, top
     - 801fc70
     - whole sign-off of both layouts by all four configurations, with records
     - +53.5 tile, +94.6 top at 833.3 ps
     - 0
     - +8.4 tile, +0.6 top
     - 0
     - 0
     - 6,292.9 tile die, 90,897 top die
     - r62_grade_signoff.rst
   * - R63
     - tile, top
     - e069c79
     - first release run of 2.0 from a clean checkout; stopped after ``mac_engine-1200`` failed its power record (the top took the newest tile run's power)
     - +53.5 tile, +94.6 top at 833.3 ps
     - 0
     - +8.4 tile, +0.6 top
     - 0
     - 0
     - 6,292.9 tile die, 90,897 top die
     - r63_release_attempt.rst
   * - R64
     - tile, top
     - 81f8c2c
     - second release run of 2.0: SIGNOFF PASS in all four configurations, 20 of 21 steps; the worst-path report stopped on the timer's note that clk and pclk have no common period at 833.3 ps
     - +53.5 tile, +94.6 top at 833.3 ps; flat +49.8
     - 0
     - +8.4 tile, +0.6 top; flat +7.9
     - 0
     - 0
     - 6,292.9 tile die, 90,897 top die
     - r64_release_attempt.rst
   * - R65
     - tile, top
     - d760846
     - release 1.1 rebuilt from its commit in a clean clone: SIGNOFF PASS for the tile and the ECO'd top, figures equal to R52
     - +24.1 tile, +89.6 top at 937.5 ps; flat +19.5
     - 0
     - +8.0 tile, +6.7 top; flat +7.0
     - 0
     - 0
     - 6,443.75 tile die, 90,897 top die
     - r65_rebuild_1_1.rst
   * - R66
     - tile, top
     - 568c5d5
     - release 1.0 rebuilt from its commit in a clean clone: SIGNOFF PASS for the tile and the top, figures equal to R40 and R42
     - +24.1 tile, +89.6 top at 937.5 ps; flat +19.5
     - 0
     - +8.0 tile, +6.7 top; flat +7.0
     - 0
     - 0
     - 6,443.75 tile die, 90,897 top die
     - r66_rebuild_1_0.rst
   * - R67
     - tile, top
     - da8acf5
     - release 2.0: ``make signoff`` from a clean checkout, SIGNOFF PASS in all four configurations, every project check at 833.3 ps, hand-off views
     - +53.5 tile, +94.6 top at 833.3 ps; flat +49.8
     - 0
     - +8.4 tile, +0.6 top; flat +7.9
     - 0
     - 0
     - 6,292.9 tile die, 90,897 top die
     - r67_release_2_0.rst
   * - R68
     - tile, top
     - a077817
     - the tile's operands bench and the stuck-input check of the drain's negation (135 of 160 caught, 25 redundant by reasoning); ``make signoff`` from a clean checkout, SIGNOFF PASS in all four configurations, figures equal to R67
     - +53.5 tile, +94.6 top at 833.3 ps; flat +49.8
     - 0
     - +8.4 tile, +0.6 top; flat +7.9
     - 0
     - 0
     - 6,292.9 tile die, 90,897 top die
     - r68_operands.rst
   * - R69
     - tile, top
     - df3cb79
     - spare clusters in both levels (25 in the tile, 20 in the top) after one review of the plan; record runs, SIGNOFF PASS in all four configurations; the project's checks with the spare targets
     - +56.3 tile, +74.5 top at 833.3 ps; flat +52.9
     - 0
     - +9.1 tile, +8.9 top; flat +9.1
     - 2 tracks at the top's global route, 0 at the tile's
     - 0
     - 6,292.9 tile die, 90,897 top die
     - r69_spares.rst
   * - R70
     - tile, top
     - bf9042d
     - release 2.1: ``make signoff`` from a clean checkout, SIGNOFF PASS in all four configurations, every project check at 833.3 ps with the spare targets, hand-off views and spare lists, in 84 minutes
     - +56.3 tile, +74.5 top at 833.3 ps; flat +52.9
     - 0
     - +9.1 tile, +8.9 top; flat +9.1
     - 2 tracks at the top's global route, 0 at the tile's
     - 0
     - 6,292.9 tile die, 90,897 top die
     - r70_release_2_1.rst
   * - R71
     - top
     - 232c444 (layout), ba421b9 (records)
     - ECO 2, revision 3 in metal alone on release 2.1's routed top: 14 spare gates and 4 spare flops, no cell changed, 45 nets routed again; record runs of ``mac_engine-eco2`` and ``mac_engine-eco2-1200``, SIGNOFF PASS; the project's checks on the ECO'd top
     - +74.9 top at 833.3 ps, +179.1 at 937.5 ps; flat +52.9; set path +459.3
     - 0
     - +8.9 top; flat +9.1; new paths at least +16.0
     - none (incremental route of the changed nets)
     - 0
     - 6,292.9 tile die, 90,897 top die
     - r71_eco2.rst
   * - R72
     - tile, top
     - ba421b9
     - release 2.2: ``make signoff`` from a clean checkout, 34 of 34 steps, 2.1's DEFs matched, SIGNOFF PASS in ``mac_tile``, ``mac_tile-1200``, ``mac_engine-eco2`` and ``mac_engine-eco2-1200``, every project check, hand-off views and spare lists, in 84 minutes
     - +56.3 tile, +74.9 top at 833.3 ps; flat +52.9
     - 0
     - +9.1 tile, +8.9 top; flat +9.1
     - none (incremental route of the changed nets)
     - 0
     - 6,292.9 tile die, 90,897 top die
     - r72_release_2_2.rst
   * - R73
     - tile, top
     - ba421b9
     - release 2.2 rebuilt in a clean clone beside the new lock: power by group and unit at both grades, idle figure 46.33 mW; 32 of 34 steps, the lock failing in all four configurations
     - +56.3 tile, +74.9 top at 833.3 ps
     - 0
     - +9.1 tile, +8.9 top
     - as R72
     - 0
     - 6,292.9 tile die, 90,897 top die
     - r73_power_start.rst
   * - R74
     - tile, top
     - 826259d
     - release 3.0's layouts with the clock gates, sized tree and power recovery: SIGNOFF PASS in all four configurations with ``--record`` and the power goals (tile 11.28 / 10.04 mW, top 153.3 / 139.7 mW), idle 11.57 mW; flat hold -4.3 ps
     - +26.3 tile, +54.1 top at 833.3 ps; flat +23.6
     - 0
     - +8.7 tile, +4.5 top; flat -4.3
     - 0 at the tile's global route, 1 track at the top's
     - 0
     - 6,292.9 tile die, 90,897 top die
     - r74_power_layouts.rst
   * - R75
     - tile, top
     - df1830d
     - the ECO round judges the timing that sign-off judges (OpenROAD, each mode and corner in a session of its own, parasitics first, agreement within 0.5 ps required); R74's layouts rebuilt byte for byte on a new machine; the top's round adds 626 hold buffers; SIGNOFF PASS in all four configurations with ``--record`` and the power goals; every project check passes
     - +26.3 tile, +53.8 top at 833.3 ps; flat +23.6
     - 0
     - +8.7 tile, +11.9 top; flat +8.6
     - 0 at the tile's global route, 1 track at the top's
     - 0
     - 6,292.9 tile die, 90,897 top die
     - r75_eco_judgement.rst
