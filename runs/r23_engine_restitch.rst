R23: the top's scan order, rebuilt top and its checks
=====================================================

The sign-off run of R22 failed equiv and rtl on the tiles' 16 scan inputs. The chains ran from the scan_in ports through the top's flops into each tile, so the tiles' scan inputs were driven by top flops, while the RTL ties them to the ports, and [[inserted]] can name ports but not a macro's pins. The stitch now runs each chain from its scan_in port through the tile's segment first and then through the top's share of flops to the scan_out port. The tiles' scan inputs stay as in the RTL, and the routed netlist is proved equal to the RTL in about 4 seconds (``make engine-equivalence``).

Two rebuilds decided the details:

* With the top's share reversed, so that it started beside the tile, global routing left one M6 track over capacity at the west edge beside the spine (20.5, 102.6 um). Kept in its serpentine order the share routed with no overflow.
* Placement had buffered each tile's scan_out on its way to the port. Moving only the port buffer left 16 of those buffers undriven, which sign-off's structure check found. Every load of the tile's scan_out net now moves behind the chain's last flop, and structure and equiv pass.

The project's checks on the rebuilt top (``make checks`` on commit 9d7dd69, with the scan-library fix of 26de8f4 for the top's scan shift):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat setup at SS, function mode
     - +19.5 ps, worst inside a tile's drain
   * - Flat hold at FF, function and shift modes
     - +7.0 ps, scan_in[8] into a tile
   * - Flat setup at SS, shift mode
     - +421.0 ps
   * - Clock insertion at SS with derate
     - 415.2 ps over 32,366 clock pins (limit 595 ps)
   * - Skew across the compute domain
     - 31.2 ps (limit 100 ps)
   * - SLVT share
     - tile 2.2%, top 7.3% (limit 32%)
   * - Tile utilization at synthesis
     - 58.37%
   * - Widest channel between tiles
     - 10.447 um
   * - Scan shift
     - tile 2 chains of 3,827 flops, top 17 chains of 32,440 flops, longest 2,023

Flat hold inside the tiles (+7.0 ps) is 1 ps below the tile's own +8.0 ps, in line with the closing notes' warning that hold inside a block reads a few ps worse flat.
