R21: routing and GDS of the top
===============================

Based on commit 13691cc, with the clock structure of R20 and the routed tile's hand-off views. ``make engine-final`` takes the top from synthesis to the merged GDS in about two minutes on four threads.

The first detailed route left 71 violations. 64 of them lay between the obstructions of abutting SRAMs on M1 to M4, at the seams of both stacks and between the two weight banks, which sat back to back. The other 7 were M4 wires to SRAM pins right beside a seam. The router cannot move either.

.. code-block:: text

   [WARNING DRT-9910] 71 violations are left after 10 rounds; this layout does not close.
   violation type: Corner Spacing
           srcs: inst:g_wgt_bank\[0\].g_sram\[2\].u_sram.u_macro inst:g_wgt_bank\[1\].g_sram\[3\].u_sram.u_macro

The floorplan now steps each stack by the SRAM's height rounded up to the 2.16 um grid (43.2 um for a weight SRAM and 86.4 um for an activation SRAM) and leaves 0.432 um between the banks. That put every SRAM on the grid of the rows and M4 tracks, but the global router then sent wires into the seams, which lead nowhere on M1 to M4, and overflowed. Routing blockages over the seams on M1 to M4 cured that, once they stood 0.3 um clear of the pin edges. The last M6 overflow at the west edge beside the spine went away with the split local trees of R20, whose upper nets no longer cross the spine from its middle.

.. list-table::
   :header-rows: 1

   * - Step
     - Global route overflow
     - Detailed route violations
   * - SRAMs abutting (floorplan of R03)
     - 0
     - 71
   * - Stacks on the 2.16 um grid, 0.432 um between the banks
     - 2 (M2, M6)
     - not run
   * - Seams blocked on M1 to M4
     - 1 (M6)
     - not run
   * - Split local trees
     - 0
     - 7 (M4, at the blockages)
   * - Blockages clear of the pin edges by 0.3 um
     - 0
     - 0
   * - Two M8 and M9 straps per rail, SRAM leaf buffers
     - 0
     - 0
   * - M5 straps every 2.16 um (final)
     - 0
     - 0

The grid changes of the last two rows follow the IR drop of R22.

.. list-table:: Final layout
   :header-rows: 1

   * - Figure
     - Value
   * - Global route usage
     - 7.39%, no overflow
   * - Detailed route
     - 0 violations
   * - Wire length, vias
     - 238,194 um, 132,579
   * - Utilization with macros
     - 66%
   * - Hold buffers
     - 1,789
   * - Setup WNS at SS, global route
     - +49.7 ps
   * - Setup WNS at SS, final (flow's extraction)
     - +91.3 ps, TNS 0
   * - Hold WNS at FF, final (flow's extraction)
     - +5.8 ps, TNS 0

The final netlist, DEF and one SPEF per corner are written by the finishing stage, and the stock KLayout merge takes in the tile's hand-off GDS. The kit's SRAMs have no GDS and stay empty cells in the merged file. ``make engine-picture`` renders the final DEF.

The routed netlist, with the tiles' scan inputs taken from the scan_in ports as in the RTL, was proved equal to the RTL in 3 s with both clocks named and both resets applied. The same job without the clocks and resets found no relation between the registers within its budget.

Not run here: the DRC and LVS decks, whose run waits for the whole sign-off.
