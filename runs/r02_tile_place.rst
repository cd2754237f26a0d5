R02: first placement of the tile at seven lanes
===============================================

Commit 208c108. The tile was synthesized with the plain flops that have QN, swapped to their scan twins (SDFHx1) before the outline was made, floorplanned at 58% utilization of the synthesized area with scan flops, placed, and stitched into two chains by location after global placement. The clock is ideal at this stage and no timing repair ran after placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 21,792 (3,869 flops, SLVT 4.6%)
   * - Cell area with scan flops
     - 3,408 um2
   * - Core at 58%
     - 76.7 x 76.7 um (die 80.66 x 80.66 um)
   * - Placed cells without taps
     - 22,599
   * - WNS and TNS at SS, placed
     - +49.3 ps, 0
   * - Clock period the placement meets
     - 888 ps
   * - Scan chains
     - 1,934 and 1,935 flops

Report lines::

    worst slack max 49.25
    clk period_min = 888.25 fmax = 1125.81
    gen_lane[4].u_lane.product[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  884.50  835.25   49.25 (MET)

The worst paths are the multiplier's final carry-propagate add into the product register (edge 6) in every lane. A first synthesis that allowed the kit's full-adder cell built that add as a ripple of 18 full adders and left 5 ps at placement. Barring the full-adder cell gives a parallel-prefix adder, which costs 11% of area and moves the die from 77.1 to 80.66 um, but leaves about 50 ps for the clock tree and routing. We kept the bar.

The worst path started at a carry bit of the carry-save pair that is zero for every operand pair. A later change to the lane stops registering the six constant carry bits.

Not run here: the clock tree, routing, hold, and the shift mode in the flow (only the early sign-off read that mode's constraints).
