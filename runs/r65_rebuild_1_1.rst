R65: release 1.1 rebuilt from its commit d760846 in a clean clone
==================================================================

Release 1.1's commit d760846 was cloned into an empty folder outside the project's workspace, ``build/`` was made a link to an empty folder, and ``make signoff`` ran once, as in R52. The machine was shared with release 2.0's runs (R63, R64) and CI, and this run had the lowest priority, so its wall clock (about 2 hours 35 minutes, 98 minutes of it in the ECO'd top's sign-off) says nothing about the flow's speed; R52 took 51.5 minutes alone.

.. code-block:: text

   PASS tile-final (410 s)
   PASS tile-closed (1900 s)
   PASS tile-views (16 s)
   PASS engine-final (136 s)
   PASS eco1-layout (43 s)
   PASS eco1-closed (5890 s)
   PASS tile-equivalence (20 s)
   PASS engine-equivalence (12 s)
   PASS eco1-equivalence (12 s)
   PASS eco1-equivalence-fails (41 s)
   PASS checks (297 s)
   PASS checks-selftest (297 s)
   PASS crossing-check (7 s)
   PASS crossing-check-fails (7 s)
   PASS crossing-check-gates (28 s)
   PASS crossing-check-gates-fails (37 s)
   PASS broadcast-report (65 s)
   PASS worst-paths (0 s)
   PASS tile-picture (16 s)
   PASS engine-picture (26 s)
   PASS engine-picture-mesh (27 s)
   PASS handoff (18 s)
   PASS engine-bump-trial (1 s)
   23 passed, 0 failed

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mac_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mac_engine-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check is not applicable in a clone outside the workspace (design review, row G-5). Both record checks compared the figures with release 1.1's own ``runs/signoff.csv``.

Figures, equal to R52's
-----------------------

.. code-block:: text

   tile     setup +24.1 ps, hold +8.0 ps, power 11.1 mW, IR drop 0.22%
   ECO'd top setup +89.6 ps, hold +6.7 ps, power 156.4 mW, IR drop 1.11%
   PASS setup func slow: WNS 19.5 ps, TNS 0.0 ps, worst path u_tile_7/u_drain.value[1]$_DFF_P_/QN -> u_tile_7/u_drain.magnitude[78]$_DFF_P_/D
   PASS hold func fast: WNS 7.0 ps, TNS 0.0 ps, worst path scan_in[8] -> u_tile_4/gen_lane[3].u_lane.act_operand[9]$_DFF_P_/SI
   PASS insertion func slow: 416.4 ps at u_tile_7/gen_lane[4].u_lane.product_nan$_DFF_P_/CLK over 32366 clock pins (limit 595 ps)
   PASS skew func slow: 33.2 ps, from 383.3 ps at u_feeder.feed_act[52]$_DFFE_PP_/CLK to 416.4 ps at u_tile_7/gen_lane[4].u_lane.product_nan$_DFF_P_/CLK (limit 100 ps)
   PASS vt_mix mac_tile: SLVT 511 of 23346 standard cells = 2.2% (limit 32%), LVT 22835, RVT 0, excluded 11175 fill, 986 tap, 11403 decap
   PASS vt_mix mac_engine: SLVT 1189 of 16066 standard cells = 7.4% (limit 32%), LVT 14877, RVT 0, excluded 14948 fill, 9156 tap, 88783 decap
   PASS utilization: 58.37% (target 58% +/- 1 point)
   PASS channels: widest plain channel 10.447 um (limit 12 um, tile 80.273 x 80.273 um, 6 channels)
   PASS latency: 16 of 16 tile and mode pairs at 9 cycles

The worst setup and hold paths of each level and the flat ones are those of R52 (tile ``u_drain.value[1]`` to ``u_drain.magnitude[78]`` +24.1 ps, ``gen_lane[6].u_lane.partial_shift[3]`` to ``decode_shift[0]`` +8.0 ps; top ``u_tile_7`` ``nan_input`` to ``u_regs.flags[0]`` +89.6 ps, ``scan_in[8]`` into tile 4 +6.7 ps).
