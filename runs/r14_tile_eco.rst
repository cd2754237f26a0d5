R14: the ECO stage on the routed tile
=====================================

The ECO stage (``make tile-eco``, flow/mac_tile/eco.tcl) repairs the hand-off layout with sign-off's own parasitics. It reads the routed database and the SS and FF SPEF that the last sign-off run extracted, and it stops at once unless setup, hold, slew, load or fanout fail there. Otherwise it removes the fillers, repairs design rules, setup and hold to the flow's margins, legalizes, drops the wires of every net whose pins changed or moved, routes again incrementally, fills, reconnects the supplies, and writes the database, DEF, netlist, SPEF and GDS, which replace the hand-off files. It refuses a layout that the last sign-off run did not judge, by the DEF's hash in sign-off's report.

On the layout of R13 the stage found nothing to fix. Its own timing with sign-off's parasitics agreed with sign-off to the tenth of a picosecond::

    before: setup 24.1 ps, hold 8.0 ps, 0 slew, load or fanout violations
    nothing to fix

To prove the repair path, the same script ran on a scratch copy with the limits raised to 30 ps of setup and 12 ps of hold slack, and the result went through sign-off's slack, electrical, routing, equivalence and DRC checks. That copy was not handed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Hand-off layout (R13)
     - Scratch ECO with raised limits
   * - Setup WNS at SS, sign-off (ps)
     - +24.1
     - +31.0
   * - Hold WNS at FF, sign-off (ps)
     - +8.0
     - +13.6
   * - Setup / hold, the ECO's own timing after the repair (ps)
     - not applicable
     - +28.1 / +13.7
   * - Cells resized, hold buffers added
     - none
     - 14, 454
   * - Nets routed again, router violations at the end
     - none
     - 1,291, 0
   * - Sign-off checks run on it
     - all (R13)
     - slack, electrical, routing, equiv and drc pass
   * - Run time (s), repair and route, then GDS
     - 4
     - 8, 7

Report lines::

    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    [INFO RSZ-0046] Found 91 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 454 hold buffers.
    eco: 1291 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    eco: after: setup 28.1 ps, hold 13.7 ps

The ECO's own figures came within 3 ps of sign-off's on the repaired copy. The detailed route did not stop on untouched nets (DRT-1231), so no further wires had to be dropped.

Not run here: the whole sign-off on the scratch copy (function, power, drop and LVS were left out) and a functional ECO, which needs a patch of the RTL and is not part of this stage.
