R11: routing, fill and GDS of the tile
======================================

The tile of R10 was routed on M2 to M6, with clock nets on M4 to M6, then filled, merged into its GDS and written out as the hand-off netlist, DEF and one SPEF for each corner (build/mac_tile/final). Global routing was judged on its own first: the first routes overflowed on 58 gcell edges, one further iteration cleared them, and no edge stayed over capacity. Timing was met there with 19.9 ps to spare, so the detailed route was started. It converged from 1,503 violations to none in five iterations. The whole back end from the placed database to the GDS takes about a minute on eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (R10)
     - Global route
     - Routed and filled
   * - Setup WNS / TNS at SS (ps)
     - +22.3 / 0
     - +19.9 / 0
     - +19.5 / 0
   * - Hold WNS at FF (ps)
     - +10.0
     - +10.1
     - +8.4
   * - Overflow (gcell edges)
     - not run
     - 0 (58 before the last iteration)
     - not applicable
   * - Router violations
     - not run
     - not run
     - 0
   * - Hold buffers added
     - 465
     - 297
     - none
   * - Insertion at SS, min to max (ps)
     - 149.5 to 193.2
     - not reported
     - 137.6 to 181.8
   * - Skew at SS, derated, without CRPR (ps)
     - 43.7
     - not reported
     - 44.1
   * - Cell area (um2), utilization
     - 3,548, 61%
     - 3,601, 62%
     - 3,601, 62%

The routed figures are the flow's own, on its extraction with the kit's single set of rules. Sign-off's figures for the same layout follow in R13.

Report lines::

    [INFO GRT-9038] Overflow of the first routes: 77 tracks on 58 gcell edges, 3 edges short of tracks.
    Total           785181        154563           19.69%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (16.0, 52.4) (18.2, 54.7) um: 75% of what detailed routing can fill; 0.0% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.
    max: worst slack max 19.5, tns max 0.0
    min: worst slack min 8.4, tns min 0.0

Routing uses under a fifth of the tracks, and the tightest gcell reaches 75%, so the 58% starting utilization leaves the router ample room even after the tree and 762 hold buffers. The flow's global route repaired hold again after its own estimate and added 297 buffers, again mostly on scan paths.

The stages now rebuild by content. After the scan swap script changed in a way that does not touch the tile, the placement was redone and gave the same database byte for byte, so the tree, the routes and the hand-off files were not rebuilt, and the hand-off DEF kept its hash.

Not run here: the router's own timing repair after detailed routing, which was not needed, and a second seed of placement or routing.
