R01: trial synthesis of the tile and the choice of LANES
========================================================

The tile was synthesized at five, six and seven lanes with the same RTL (commit bb8ed0d, with ``LANES`` changed in a scratch copy of the package), the SS LVT and SLVT libraries and a 937.5 ps clock, before scan insertion. The figures are the synthesis summary's cell count, register count and cell area. The specification plans about 26,000 cells per tile and accepts ``LANES`` from 5 to 7 after trial synthesis.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Cell area (um2)
   * - 5
     - 13,585
     - 2,804
     - 1,820
   * - 6
     - 16,110
     - 3,285
     - 2,145
   * - 7
     - 18,463
     - 3,766
     - 2,465

Every count is below the planned size, because the radix-4 Booth multiplier and the shared shifter came out smaller than the plan's estimate. We set ``LANES = 7``, the value nearest 26,000 cells. No logic was added to reach the size.

What follows from seven lanes:

* Each weight bank holds four ``fakeram7_256x32``, so the top has ten SRAMs instead of eight.
* The array performs 56 MACs per cycle, which is still eight per cycle per lane index.
* The weight word is 112 bits of the 128-bit load port.
