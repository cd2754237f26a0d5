R12: abstract views of the routed tile
======================================

The top sees the tile through an abstract LEF and one Liberty view for each corner, all written from the routed hand-off database of R11 by ``make tile-views`` into build/mac_tile/views (mac_tile.lef, mac_tile_ss.lib, mac_tile_tt.lib and mac_tile_ff.lib). Each view is written in a session of its own with only that corner's libraries loaded, because a session with several corners gave every view the slow corner's clock-to-output. The views read the routed SPEF and the tile's constraints with the tree marked as built, but without the inputs' driving cell, whose delay would otherwise be counted into every arc and into the clock tree path. The kit has one set of extraction rules, so the typical view reads the same wires as the slow one.

The LEF is 80.273 um square with 181 signal pins on the south edge (M3 and M5) and M1 to M6 blocked over the whole outline, so the top routes across the tile on M7 and above.

.. list-table::
   :header-rows: 1

   * - Figure (ps), smallest input slew and load
     - SS
     - TT
     - FF
   * - Clock tree path, min to max (rising clock)
     - 131.6 to 159.3
     - 97.6 to 118.7
     - 78.4 to 95.6
   * - clk to result_valid, rising, early and late arc
     - 255.1, 268.1
     - 183.3, 192.1
     - 141.9, 148.1
   * - Setup at act_data[0]
     - -86.7
     - -66.6
     - -53.8
   * - Hold at act_data[0]
     - 123.5
     - not read
     - 74.9

Each corner's clock-to-output differs as its libraries do, which shows that no view took another corner's figures. The slow view's clock tree path is about 22 ps shorter than the flow's insertion at the tile's registers (R11), which times the clock port through a BUFx4 driving cell. The negative setup and large hold constraints at the inputs are the tile's own clock tree, which reaches the input registers about 150 ps after the clock pin at SS.

Not checked here: that the top's router reaches every pin through the full-outline blockage, and the views against flat timing of the top. Both belong to the top's runs.
