R66: release 1.0 rebuilt from its commit 568c5d5 in a clean clone
==================================================================

Release 1.0's commit 568c5d5 was cloned into an empty folder outside the project's workspace, ``build/`` was made a link to an empty folder, and ``make signoff`` ran once, as in R42. The machine was shared with release 2.0's run (R64), and this run had the lower priority, so its wall clock (about 1 hour 50 minutes) says nothing about the flow's speed; R42 took 47 minutes. A first start of this rebuild was stopped by mistake in its top's sign-off and begun again from an empty folder; this record is of the second.

.. code-block:: text

   PASS tile-final (604 s)
   PASS tile-closed (2323 s)
   PASS tile-views (22 s)
   PASS engine-final (166 s)
   PASS engine-closed (3170 s)
   PASS tile-equivalence (8 s)
   PASS engine-equivalence (3 s)
   PASS checks (78 s)
   PASS checks-selftest (61 s)
   PASS broadcast-report (27 s)
   PASS tile-picture (6 s)
   PASS engine-picture (9 s)
   PASS handoff (11 s)
   13 passed, 0 failed

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mac_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mac_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone outside the workspace (design review, row G-5). Both record checks compared the figures with release 1.0's own ``runs/signoff.csv``.

Figures, equal to R40's and R42's
---------------------------------

.. code-block:: text

   tile setup +24.1 ps, hold +8.0 ps, power 11.1 mW, IR drop 0.22%
   top  setup +89.6 ps, hold +6.7 ps, power 156.4 mW, IR drop 1.11%
   PASS setup func slow: WNS 19.5 ps, TNS 0.0 ps, worst path u_tile_7/u_drain.value[1]$_DFF_P_/QN -> u_tile_7/u_drain.magnitude[78]$_DFF_P_/D
   PASS hold func fast: WNS 7.0 ps, TNS 0.0 ps, worst path scan_in[8] -> u_tile_4/gen_lane[3].u_lane.act_operand[9]$_DFF_P_/SI
   PASS insertion func slow: 416.4 ps at u_tile_7/gen_lane[4].u_lane.product_nan$_DFF_P_/CLK over 32366 clock pins (limit 595 ps)
   PASS skew func slow: 33.2 ps, from 383.3 ps at u_feeder.feed_act[52]$_DFFE_PP_/CLK to 416.4 ps at u_tile_7/gen_lane[4].u_lane.product_nan$_DFF_P_/CLK (limit 100 ps)
   PASS vt_mix mac_engine: SLVT 1189 of 16048 standard cells = 7.4% (limit 32%), LVT 14859, RVT 0, excluded 14950 fill, 9156 tap, 88789 decap
   PASS utilization: 58.37% (target 58% +/- 1 point)
   PASS channels: widest plain channel 10.447 um (limit 12 um, tile 80.273 x 80.273 um, 6 channels)
   PASS scan_shift mac_engine: 17 chains, 32440 flops, longest 2023, pattern of 33 bits before and after a capture 10 ns after scan_en fell and 10 ns before the next shift edge (settling 3.75 ns) (19 s)
   PASS latency: 16 of 16 tile and mode pairs at 9 cycles
