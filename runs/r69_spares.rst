R69: spare cells in both levels, and their effect against R67
=============================================================

Release 2.1 puts spare clusters into the base layers of both levels (specification, section Spare cells), with the RTL, the outlines, the pins and the flow of release 2.0 otherwise unchanged. Both levels were rebuilt at 833.3 ps in the project's checkout and signed off by all four configurations in record runs, which renewed the rows of ``runs/signoff.csv`` (commit df3cb79). The figures below are from those runs and from the project's checks on the same layouts, against R67 (release 2.0, da8acf5).

The plan went through one review before these layouts (design review, rows S-1 to S-11). The first layouts had two inverters, a BUFx2 for hold and tie-low cells alone in each cluster, and a count from the reach alone. After the review each cluster has four inverters, the HB4xp67 hold cell and a tie-high for the flops' D, the spine and result clusters a BUFx12, the command, register and reset clusters a second flop, and the top's count starts from the expected changes of each region and clock.

What the runs found
-------------------

* Sign-off's ``yosys`` refused the first tile netlist, because each tie net bore its tie cell's name. The nets are now named ``..._low_N`` and ``..._high_N``, and the delay cells' nets ``..._net``.
* Sign-off's port check failed on ``scan_en``, because the spare flops' SE hung on the port net ahead of the port buffer. The spare script takes the net behind the buffer and fails when there is none.
* The repair sized one spare flop of the top up to SDFHx2, since the flops are left free for the tree builder. The floorplan check takes any SDFH drive for a spare flop.
* Global placement left feeder flops over tile 0, 34 um from where the legalizer put them, so a column flop ended 68.7 um from a complete cluster. The top's anchors are now taken after a first legalization.
* Sign-off's crossing check failed on the top's chain 16, which ended on ``u_regs.u_flags_sync.stage1[1]`` with a spare flop among the last flops, so that the synchronizer's first stage fed ``scan_out[16]``. The stitch now moves the last flop that is not a first stage to the end of the chain, and the floorplan check holds the top's chain ends.
* The flat timing check counted the 3,101 open outputs of the spare gates as drivers without parasitics and failed its 1% limit. It now counts them apart (32 drivers without parasitics remain, of about 198,000 nets).

Spares
------

.. code-block:: text

   floorplan tile: utilization 62.5%, outline 79.33 x 79.33 um, chains [1929, 1930]
   spares: 25 complete clusters of 25, 47.7 um2, 1.37% of the function's 3481.1 um2 and 0.85% of the rows
   spares: core: 25 clusters on clk, farthest function flop 16.6 um
   floorplan top: 8 tiles, 10 SRAMs, top flops by chain [110, 110, ..., 111, 90]
   spares: 20 complete clusters of 20, 42.0 um2, 2.23% of the function's 1882.0 um2 and 0.14% of the rows
   spares: column: 8 clusters on clk, farthest function flop 30.3 um
   spares: command: 1 clusters on clk, farthest function flop 25.5 um
   spares: registers: 4 clusters on clk/pclk, farthest function flop 29.8 um
   spares: reset: 2 clusters on clk/pclk, farthest function flop 22.9 um
   spares: result: 3 clusters on clk, farthest function flop 24.4 um
   spares: spine: 2 clusters on clk, farthest function flop 15.0 um
   spares 450 cells, 47.7 um2, 0.85% of the rows, not counted in the utilization
   PASS utilization: 58.02% (target 58% +/- 0.5 point)

The tile's 25 clusters come from the 20 um reach, about three times the eight that the expected changes need. In the top the table of expected changes asks for 15 clusters, and the 40 um reach adds five in the SRAM column and one at the result port, where the load FIFOs' and feeders' 1,378 flops stand from the column out into the spine and the first tile channel. The top's spares are 2.2% of its own function cells, twice the 1% of the plan's estimate (372 cells). The register file's four clusters are two on each clock, the reset synchronizers' two are one on each clock. Every cluster holds its kinds, every gate input is on a TIELO cell and every flop's D on a TIEHI cell, no tie holds more than 15 inputs, every spare flop is on its clock's tree and on a chain, and the spare lists find every gate, tie and tie net still dont_touch.

The sign-off command needed no entry for the spares and printed no note about them in any of the four runs. Its notes differ from R67's only in the lines that a record run prints and a release run does not.

Effect against R67
------------------

.. list-table::
   :header-rows: 1

   * - Figure (833.3 ps unless stated)
     - Tile, R67
     - Tile, R69
     - Top, R67
     - Top, R69
   * - Setup slack at SS (937.5 ps)
     - +53.5 ps (+157.7)
     - +56.3 ps (+160.5)
     - +94.6 ps (+198.8)
     - +74.5 ps (+178.7)
   * - Hold slack at FF
     - +8.4 ps
     - +9.1 ps
     - +0.56 ps
     - +8.9 ps
   * - Cells placed, cell area
     - 22,272, 3,472.8 um2
     - 22,817, 3,528.9 um2
     - 16,031, 1,879.0 um2
     - 16,463, 1,924.0 um2
   * - Synthesized cells
     - 20,561
     - 20,561
     - 6,395
     - 6,526
   * - Global route, use of capacity / overflow
     - 19.28% / 0
     - 19.49% / 0
     - 7.25% / 0
     - 7.32% / 2 (resolved by the detailed route)
   * - Wire length
     - 85,500 um
     - 86,427 um
     - 240,148 um
     - 242,902 um
   * - Clock tree sinks (tile) or the top's local trees, west / east
     - 3,834
     - 3,859
     - 1,481 / 259
     - 1,496 / 265
   * - Clock arrival, mean / skew, the level's own flops
     - 165.2 / 10.5 ps
     - 164.8 / 9.4 ps
     - 377.8 / 16.4 ps
     - 383.5 / 19.3 ps
   * - Power at TT, workload (937.5 ps)
     - 12.51 mW (11.13)
     - 12.62 mW (11.22)
     - 172.3 mW (156.5)
     - 173.3 mW (157.4)
   * - Static IR drop, worst rail (937.5 ps)
     - 0.238% (0.212%)
     - 0.235% (0.209%)
     - 1.199% (1.12%)
     - 1.201% (1.12%)

The project's checks on the same layouts:

.. code-block:: text

   PASS setup func slow: WNS 52.9 ps, TNS 0.0 ps, worst path u_tile_7/last_mode$_SDFFE_PP0P_/QN -> u_tile_7/gen_lane[2].u_lane.acc[46]$_SDFF_PP0_/D
   PASS hold func fast: WNS 9.1 ps, TNS 0.0 ps, worst path scan_in[16] -> spare_reset_14_flop_0/SI
   PASS insertion func slow: 423.8 ps at u_tile_7/gen_lane[1].u_lane.product[0]$_DFF_P_/CLK over 32643 clock pins (limit 595 ps)
   PASS skew func slow: 34.7 ps, from 389.1 ps at u_feeder.feed_act[120]$_DFFE_PP_/CLK to 423.8 ps at u_tile_7/gen_lane[1].u_lane.product[0]$_DFF_P_/CLK (limit 100 ps)
   PASS vt_mix mac_tile: SLVT 181 of 22817 standard cells = 0.8% (limit 32%), LVT 22636, RVT 0, excluded 10757 fill, 976 tap, 10865 decap
   PASS vt_mix mac_engine: SLVT 1355 of 16463 standard cells = 8.2% (limit 32%), LVT 15108, RVT 0, excluded 11059 fill, 9152 tap, 93642 decap
   PASS channels: widest plain channel 11.392 um (limit 12 um, tile 79.328 x 79.328 um, 6 channels)
   PASS scan_shift mac_tile: 2 chains, 3859 flops, longest 1930
   PASS scan_shift mac_engine: 17 chains, 32723 flops, longest 2041
   PASS latency: 16 of 16 tile and mode pairs at 9 cycles
   PASS ir_hierarchy: worst VSS at u_tile_4, 8.89 mV = 1.27% (budget 3%)
   tile-equivalence, engine-equivalence: Verdict: EQUIVALENT (exit 0)

The tile gained 2.8 ps of setup slack, within the placement's own noise. The top lost 20.1 ps: its worst path is now the port ``act_tdest`` into ``u_act_load.write_enable[0]`` (5 logic stages and 3 buffers, +74.5 ps), where R67's was ``wgt_tlast`` into ``u_wgt_load.tready_q`` (+94.6 ps). The top was synthesized anew on the tile's new timing views, took 131 more cells for the same RTL (proved equal) and was placed anew, so this path was not reached by a change of its own. The margin is still above the tile's. The delay cells ahead of the tiles' ``scan_in`` pins took the top's hold from +0.56 to +8.9 ps at FF (review finding R-2), and no path of either level ends below +5 ps at FF. Power rose by 0.1 mW a tile, 0.06 mW of it in the clock (2.04 to 2.10 mW at 937.5 ps), and the drops moved by less than 0.01 point.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Path
     - Start
     - End
     - Slack
     - Stages
   * - Tile, setup at SS
     - ``last_mode``
     - ``gen_lane[2].u_lane.acc[46]``
     - +56.3 ps
     - 20 logic, 1 buffer (the restart select into the accumulator)
   * - Tile, hold at FF
     - ``gen_lane[0].u_lane.partial_sum[15]``
     - ``gen_lane[0].u_lane.product[10]``
     - +9.1 ps
     - none
   * - Top, setup at SS
     - ``act_tdest`` (port)
     - ``u_act_load.write_enable[0]``
     - +74.5 ps
     - 5 logic, 3 buffers
   * - Top, hold at FF
     - ``u_wgt_load.entry_data[425]``
     - ``u_wgt_load.burst_long_q``
     - +8.9 ps
     - none
   * - Flat, setup at SS
     - ``u_tile_7/last_mode``
     - ``u_tile_7/gen_lane[2].u_lane.acc[46]``
     - +52.9 ps
     - 20 logic, 1 buffer
   * - Flat, hold at FF
     - ``scan_in[16]``
     - ``spare_reset_14_flop_0`` (scan input)
     - +9.1 ps
     - 2 buffers

What was not run
----------------

* No change was made in metal alone on these databases: the trial change that the review asked for (a gated, reset bit in one lane from a tile cluster, judged by ``[frozen]`` with ``base_layers`` kept) is left to the job after release 2.1. The procedure in the integration notes rests on the router's incremental mode and on the dont_touch behaviour seen in the review, not on a run.
* The spare list's dont_touch test and the floorplan check's tie test ran on bad copies; no bad copy with a tie holding more than 15 inputs was made.
* The thread count of the top's flow is now fixed at eight, the count of these layouts. Another count gives another placement, as CI's four threads showed (21 clusters in its placed top).
