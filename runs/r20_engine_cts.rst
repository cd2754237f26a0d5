R20: clock trunk and local trees of the top
===========================================

Based on commit 13691cc. The tiles are timed by the routed tile's hand-off views (LEF and one Liberty view per corner), which carry the tile's own clock tree as its clock tree path. Figures at the clock tree stage use estimated parasitics; the flat figures at the end are from the routed and extracted top and tile.

The stock tree of the R03 trial put the tiles, the SRAMs and the top's flops on one tree and spread their arrivals over 150 ps. The trunk is now built by ``flow/mac_engine/clock_trunk.tcl`` ahead of the tree builder:

* ``clk`` enters at the northeast corner and drives a root buffer, which runs down the east channel to the spine, through a repeater to the middle of the four tile columns, and splits twice with equal arms into one leaf buffer per column. Each leaf buffer drives the clock pins of the two tiles that face each other across the spine, so every tile sees the same trunk delay.
* The trunk nets above the leaves carry a non-default rule of double width and spacing, and clock nets above the leaves route on M6 and M7.
* The top's own flops hang on two local trees, which the tree builder builds behind the two pair buffers: one for the SRAM column and the feeder (1,480 flops) and one for the result register at the east end (260 flops, behind two delay stages).
* After the tree, each SRAM clock pin gets a leaf buffer of its own beside the leaf buffer of its nearest flop. pclk has its own tree of 84 flops.

Three steps decided the result. A single local tree behind the middle of the trunk spanned the whole die and took 225 to 234 ps by itself, and a placement change after the floorplan fix of R21 moved it by 18 ps. Split into a west and an east tree, each spans a side and can be set with its own delay stages. The SRAM clock pins were first joined to the nearest flop's leaf net. Each loads 25 fF, as much as a leaf of flops, so those leaves reached a clock slew of 83.8 ps at TT on 67 flops against the limit of 60 ps, and the SRAMs were clocked up to 45 ps after the flops. With a leaf buffer of their own they now sit within 16 ps of each other.

.. list-table:: Clock arrival in ps, late at SS, estimated parasitics
   :header-rows: 1

   * - Sinks
     - One local tree
     - Two trees, SRAMs on flop leaves
     - Two trees, SRAM leaf buffers
   * - Tile clock pins (8)
     - 236.5 to 237.0
     - 236.9 to 237.3
     - 236.8 to 237.3
   * - Top flops, west (1,480)
     - 413.5 to 453.1
     - 386.0 to 425.8
     - 388.6 to 401.0
   * - Top flops, east (260)
     - (same tree)
     - 404.1 to 407.9
     - 399.3 to 408.0
   * - SRAM clock pins (10)
     - 434.8 to 472.5
     - 403.2 to 449.5
     - 402.0 to 416.8
   * - pclk flops (84)
     - 78.8 to 80.4
     - 80.2 to 83.0
     - 80.6 to 83.4
   * - Setup WNS at SS after repair
     - +120.9
     - +156.4
     - +125.8
   * - Hold WNS at FF after repair
     - +10.0
     - +10.0
     - +10.0

The flat check (``make check-clock-insertion``) reads both routed netlists with each level's SPEF and counts every register clock pin of ``clk``, the tiles' flops and the SRAM clock pins among them:

.. code-block:: text

   PASS insertion func slow: 414.0 ps at u_tile_7/gen_lane[4].u_lane.product_nan$_DFF_P_/CLK over 32366 clock pins (limit 595 ps)
   PASS skew func slow: 31.4 ps, from 382.6 ps at u_feeder.feed_act[126]$_DFFE_PP_/CLK to 414.0 ps at u_tile_7/gen_lane[4].u_lane.product_nan$_DFF_P_/CLK (limit 100 ps)

With the SRAMs on the flops' leaves the same check gave 431.5 ps of insertion and 56.4 ps of skew. The trunk takes 237 ps of the 290 ps budget to the tile pins. Note that the flow's own ``4_clock_tree.txt`` and ``6_clock_tree.txt`` report about 225 ps of skew, because they count the tiles' clock pins as register pins without the tile's tree behind them. The figures above come from ``4_clock_groups.txt`` and the flat check.

Hold repair after the tree inserted 1,253 buffers, and repair at global route 536 more. Most drive SRAM inputs, whose views ask for about 50 ps of hold, and short scan paths between neighbouring flops.

The flow's constraints now give ``scan_en`` four clk cycles of setup into ``clk``, with the hold check left at the launch edge. With the routed tile views the placed top had missed by 98.5 ps on ``scan_en`` alone, which reaches every flop and tile through a long buffer chain, and sign-off holds it low in function mode anyway.

Not checked here: clock slew at TT against the limit, which only sign-off reads (R22).
