R03: first placement of the top
===============================

Commit d636b02. The top was synthesized with the tiles as black boxes, floorplanned at 429.4 x 211.7 um with the SRAM column, the two rows of tiles and the spine placed by script, given its M5 to M9 grid, placed, and stitched into seventeen chains. The tiles are timed by Liberty views written from the placed tile of R02 (no clock tree inside them), so the figures below are estimates. The clock is ideal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells of the top's own after synthesis
     - 6,479 (1,823 flops, SLVT 0.4%)
   * - Standard cells placed
     - 10,247
   * - Utilization with macros
     - 66%
   * - WNS and TNS at SS, placed
     - +79.8 ps, 0
   * - Widest channel between tiles
     - 10.45 um

.. list-table:: Paths named in the plan's budget
   :header-rows: 1

   * - Path
     - Arrival (ps)
     - Slack (ps)
   * - ``wgt_tready`` and ``act_tready`` (worst)
     - 408
     - +79.8
   * - SRAM read to feeder register
     - 489
     - +396
   * - Feeder to the farthest tile (``u_tile_3``)
     - 593
     - +243
   * - Farthest tile (``u_tile_0``) to the result register
     - 491
     - +382

The limiting paths are the ready and valid outputs, which the interface specification gates with the synchronized reset through logic. Before the pins of each port group and ``rst_n`` were moved to the middle of their edges, ``act_tready`` and ``res_tvalid`` missed by about 54 ps. Each feeder bit drives eight tiles through a buffer chain, so the feeder registers belong at the west end of the spine.

Hold at FF before any repair showed -11.5 ps at the SRAM write data pins, which the kit's SRAM views ask for. A trial clock tree with the settings in the top's configuration repaired it to +10.1 ps with setup at +66.9 ps, but insertion ranged over 363 to 513 ps with 150 ps of skew, which the designed clock trunk must fix.

Not run here: the top's clock trunk, routing, IR drop, equivalence of the top's netlist.
