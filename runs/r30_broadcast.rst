R30: weight broadcast, mode and clear fan-out, and latency at gate level
=========================================================================

This record looks at how the flow built the two broadcasts that the specification names as risks. The first is the weight word, which runs from the feeder's register in the west column to all eight tiles. The second is the mode and clear control, which reaches every accumulator bit of the 56 lanes. All figures are from the release run R40, one ``make signoff`` from a clean checkout of commit 4ab7bda, in which both levels gave SIGNOFF PASS. Both layouts were rebuilt from that commit. The routed tile has the same netlist and DEF as the previous routed tile, and the top was routed again over the new power grid of R26. ``make broadcast-report`` regenerated the figures below in that run, and ``make check-latency-gates`` ran the gate-level latency check, both from ``flow/latency.mk``.

Register copies
---------------

We counted registers by name in the RTL (as the equivalence reference holds it), in the synthesized netlist and in the routed netlist of each level. Every broadcast and control register is there exactly once at every stage. The total flop count of each level is also unchanged, so the flow did not duplicate any register, under its own name or under another.

.. list-table::
   :header-rows: 1

   * - Register
     - Level
     - RTL bits
     - Synthesized flops
     - Routed flops
   * - ``u_feeder.feed_wgt``
     - top
     - 112
     - 112
     - 112
   * - ``u_feeder.feed_mode``, ``u_feeder.feed_clear``
     - top
     - 1 each
     - 1 each
     - 1 each
   * - ``wgt_in``
     - tile
     - 112
     - 112
     - 112
   * - ``stage_mode``, ``stage_clear``, ``stage_first``
     - tile
     - 7, 6, 6
     - 7, 6, 6
     - 7, 6, 6
   * - ``last_mode``
     - tile
     - 1
     - 1
     - 1
   * - Accumulators (``gen_lane[*].u_lane.acc``)
     - tile
     - 560
     - 560
     - 560
   * - All registers
     - top, tile
     - 1,824, 3,827
     - 1,824, 3,827
     - 1,824, 3,827

The count's bad input (``make broadcast-report-broken``) renames ``feed_wgt`` in the routed top, and in R40 it failed as it should, with ``FAIL broadcast registers mac_engine: a group has no register in one of the sources``.

Buffer trees
------------

The trees were traced in the routed databases through buffers and inverters. A level is one such cell between the register and a sink. Wire length comes from the routed wires and wire capacitance from the flow's slow-corner extraction.

.. list-table::
   :header-rows: 1

   * - Net
     - Repeaters
     - Levels
     - Sinks
     - Wire (um)
     - Wire cap. (fF)
   * - ``feed_wgt`` to the tiles, 112 trees
     - 1,969
     - 1 to 18
     - 8 tile pins each
     - 45,461.8 (559.1 the longest tree)
     - 7,496.6
   * - ``feed_mode`` to the tiles
     - 17
     - 1 to 15
     - 8 tile pins
     - 403.7
     - 70.7
   * - ``feed_clear`` to the tiles
     - 18
     - 1 to 16
     - 8 tile pins
     - 406.5
     - 75.0
   * - ``wgt_data`` pins to ``wgt_in``, in a tile
     - 121
     - 1 to 2
     - 1 flop each
     - 3,348.4 (64.0 the longest)
     - 447.2
   * - Restart gate to the accumulator muxes
     - 5
     - 0 to 3
     - 98 gate inputs
     - 240.2
     - 38.2
   * - Restart branch (OR2) to the accumulator muxes
     - 19
     - 1 to 4
     - 478 gate inputs
     - 1,021.0
     - 156.4
   * - Restart branch (AND2)
     - 1
     - 0 to 1
     - 30 gate inputs
     - 149.7
     - 23.4
   * - ``stage_mode[3]`` to the decode of 7 lanes
     - 8
     - 1 to 2
     - 97 gate inputs
     - 365.2
     - 54.4

Each weight bit also reaches the scan input of its neighbour in the chain (at levels 0 to 2) and the hold mux of its own register (at levels 1 to 4), so every tree has 10 sinks. The mode and clear trees have 9, the eight tile pins and one scan input.

The placer did not keep the 114 feeder registers in the west column. In the routed DEF of R40 their origins lie in the spine between x = 64.9 and 173.8 um (median 88.7 um), so each tree starts part of the way towards the tiles. The report does not print these positions, so they were read from the DEF directly.

Inside the tile, synthesis has built the restart term as one AO331 gate (``_23574_``) of ``stage_first[8]``, ``stage_clear[8]``, ``stage_mode[8]`` and ``last_mode``. Its output drives 82 accumulator muxes directly, 14 gates in front of the NaN flags, and two gates that fan out again: an OR2 (``_23575_``) to 478 gate inputs and an AND2 (``_23820_``) to 30. The tree from the gate has at most 3 levels, and the OR2 branch at most 4, which is far shallower than the weight trees at the top.

Slack
-----

Flat timing of both routed netlists, with the tiles linked from their netlist and each level's SPEF from the flow, function mode, 5% derate and propagated clocks. Each row is timed from the named registers to the data pins that they reach, so the scan inputs beside them are left out.

.. list-table::
   :header-rows: 1

   * - From, to
     - End flops
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``feed_wgt`` to ``wgt_in`` of every tile
     - 896
     - +139.8
     - +44.4
     - +503.4
     - +15.9
   * - ``feed_mode`` to ``stage_mode[3]``
     - 8
     - +193.6
     - +65.2
     - +534.3
     - +23.7
   * - ``feed_clear`` to ``stage_clear[3]``
     - 8
     - +183.0
     - +67.0
     - +521.0
     - +24.5
   * - Restart registers to every accumulator bit
     - 4,480
     - +281.7
     - +130.3
     - +568.5
     - +63.1
   * - ``stage_mode[3]`` to the decode registers
     - 2,360
     - +460.5
     - +124.5
     - +661.2
     - +58.2
   * - ``stage_mode[7]`` to the addend registers and ``stage_mode[8]``
     - 456
     - +559.7
     - +110.1
     - +723.5
     - +49.5

Slack is in ps. The worst weight setup path runs from ``u_feeder.feed_wgt[74]`` to ``u_tile_3/wgt_in[74]``, in the east tile of the north row, and the mode and clear setup paths end in the same tile. The restart term reaches all 4,480 accumulator bits of the 8 tiles, and its worst setup path runs from ``u_tile_2/stage_mode[8]`` into ``gen_lane[1].u_lane.acc[32]``. The tightest figure is the weight broadcast's hold at FF, +15.9 ps from ``feed_wgt[82]`` into ``u_tile_4``, the west tile of the south row. The FF hold figure of the last row ends at ``u_tile_4/stage_mode[8]`` and not at an addend bit.

.. code-block:: text

   SLACK feed_wgt slow: 112 registers reach 896 data pins, 0 of them accumulator bits, setup 139.8 ps (u_feeder.feed_wgt[74]$_DFFE_PP_/QN -> u_tile_3/wgt_in[74]$_DFF_P_/D), hold 44.4 ps (u_feeder.feed_wgt[82]$_DFFE_PP_/QN -> u_tile_4/wgt_in[82]$_DFF_P_/D)
   SLACK feed_wgt fast: 112 registers reach 896 data pins, 0 of them accumulator bits, setup 503.4 ps (u_feeder.feed_wgt[74]$_DFFE_PP_/QN -> u_tile_3/wgt_in[74]$_DFF_P_/D), hold 15.9 ps (u_feeder.feed_wgt[82]$_DFFE_PP_/QN -> u_tile_4/wgt_in[82]$_DFF_P_/D)

Latency at gate level
---------------------

The sign-off command's gate-level runs simulate one level as a netlist and the other as RTL, and the bench derives the latency from the result beats. It never measures a tile's own accumulators. ``make check-latency-gates`` therefore simulates the routed top with the routed tile in all eight places, the kit's cell models and our SRAM models. It runs one directed pass in each mode, in which only words 0 and 7 carry nonzero activations. The probes are found by name in the netlists: the SRAM macros (``g_act_bank[*].u_sram.u_macro`` and the weight macros) and the 560 accumulator flops of each tile (``gen_lane[*].u_lane.acc[*]``). For each tile and lane, the check counts the edges from the read address at the SRAM pins to each accumulator change, and it fails unless every count is exactly 9. In R40 all 16 tile and mode pairs passed.

.. code-block:: text

   probes: 2 activation and 8 weight SRAMs, 8 tiles, 560 accumulator flops in each, 7 lanes of 80 bits
   READS mode=INT16 accepted=89 word0=90 word7=97
   READS mode=FP16 accepted=142 word0=143 word7=150
   PASS latency tile 3 FP16: 9 cycles in all 7 lanes, for both marked words
   PASS latency: 16 of 16 tile and mode pairs at 9 cycles

Its bad input (``make check-latency-gates-broken``) bypasses the 133 input registers of tile 3 alone. In R40 tile 3 failed with 8 cycles in both modes and all other tiles passed (``FAIL latency: 14 of 16 tile and mode pairs at 9 cycles``). A tile netlist whose accumulator flops have lost their names failed for want of probes (``FAIL latency: accumulator flops found in lanes []``).

Equivalence
-----------

Both routed netlists of R40 have been proved equal to the RTL, with scan held off. The project's runs (``make tile-equivalence`` and ``make engine-equivalence``) found both equivalent and exited with 0. Neither run requires each register to match one register of the other design, so they also show that the cycle latency at the ports is unchanged. The top's run starts from reset (``rst_n`` and ``presetn`` low) and compares the eight tiles and ten SRAMs as 18 boxes at their pins. The tile's run makes no reset assumption. The gate-level check above shows the same latency from inside the tiles.

.. list-table::
   :header-rows: 1

   * - Level
     - Evidence
   * - Tile, R40
     - ``make tile-equivalence``: equivalent to the RTL with ``scan_en`` at 0. Sign-off ``rtl`` and ``equiv``: 39 of 39 outputs and 3,827 of 3,827 registers' next states, clocks and resets proved equal to the RTL and to the synthesized netlist. The two scan outputs are not compared.
   * - Top, R40
     - ``make engine-equivalence``: equivalent to the RTL from reset with ``scan_en`` and ``scan_mode`` at 0. Sign-off ``rtl`` and ``equiv``: 297 of 297 outputs, 1,824 of 1,824 registers' next states, clocks and resets, and 1,726 of 1,726 macro inputs proved equal to the RTL and to the synthesized netlist. The 17 scan outputs are not compared.

Not covered
-----------

* The latency check uses a directed pass and not the sustained workload. Its cell models have no delays, so it counts cycles and says nothing about timing.
* The trees count inverters as repeaters, and the hold buffers that repair added on the scan links are counted with them.
* The flow's slow and fast SPEF files of each level are identical in R40, so the FF columns use the same wire parasitics as the SS columns. The broadcast paths were not timed again with the sign-off command's own extraction.
* The routed top holds 56 SLVT flops (``SDFHx4_ASAP7_75t_SL``), so the broadcast timing reads the SLVT sequential library as well. Without that library, the timer leaves those flops as empty boxes.
