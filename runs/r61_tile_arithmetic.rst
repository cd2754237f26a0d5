R61: the tile's arithmetic from its carries, and release 2.0's RTL freeze
=========================================================================

R60 left the tile at +51.2 ps at 833.3 ps, with its four worst stages within 7 ps of each other: the product's final addition, the drain's negation, the accumulate-and-saturate loop and the addend's negation. Each was written as a plain ``+`` or unary ``-`` over 34 or 80 bits, and synthesis chose its carry structure. Each is now built from its carries in the RTL (commit 5c8f962):

* ``mac_prefix_adder`` is a Sklansky parallel-prefix adder with a carry input that gives every carry. The product's 34-bit addition and the accumulator's 80-bit addition use it.
* The addend stage holds a negative addend as its ones' complement with a carry bit, and the accumulator adds that bit through its carry input. The 80-bit incrementer of each lane is gone. A restart adds the addend to zero through the same adder.
* The sum saturates when the carries into and out of bit 79 differ, and the saturated value takes its sign from the addend, so the select waits for the carries alone. Both operands have the same sign whenever the sum overflows, and a negative addend's magnitude stays below 2^72.
* The drain's magnitude inverts every bit above the lowest set bit of a negative value. A prefix OR finds those bits in log depth, where the negation's carry rippled through 80 bits.

``acc`` keeps its name and meaning, because the tile's unit bench deposits into it, and no stage, port or cycle changes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R60 (old RTL at 833.3 ps)
     - Restructured RTL
   * - Cells, synthesized
     - 21,713
     - 20,561
   * - Flops
     - 3,827
     - 3,834 (a carry bit per lane)
   * - Cell area with scan flops
     - 3,388.3 um2
     - 3,278.3 um2 (-3.2%)
   * - Setup at sign-off, SS
     - +51.2 ps
     - +53.5 ps
   * - Hold at sign-off, FF
     - +7.9 ps
     - +8.4 ps

The first figure of the restructured RTL, on release 1.1's outline with the old 550 ps budgets, was +68.0 ps. On the frozen outline with the re-derived budgets (600 ps in, 520 ps out):

.. code-block:: text

   slack ps  endpoints  stage
      53.5      148     partial_carry -> product         (prefix adder, 34 bits)
      57.7      225     stage_mode -> acc                (the restart select's fan-out to 560 gates)
      57.9      336     last_mode -> acc
      61.8      118     partial_sum -> product
      62.1       83     u_drain.value -> u_drain.magnitude
      63.9      234     wgt_operand -> partial_sum       (radix-4 rows and carry-save)

The accumulate loop itself (``acc`` and ``addend_ones`` to ``acc``) has left the list. The restart select now heads the accumulator's paths: registering it a stage earlier would take it off, and was not done.

Checks
------

* The tile's unit bench: 1,897 checks passed, 0 failed. Scratch copies with the saturation sign, the overflow, the carry input, the restart mask or the drain's negation broken each failed it.
* The top's bench on RTL at 937.5 ps: 16 of 16 items, 9 cycles of latency.
* Equivalence of the routed tile with the RTL: equivalent.
* A SAT miter proved the prefix adder at 34 and 80 bits and the drain's negation equal to ``+`` and unary ``-``, and the new accumulator's next state and overflow equal to the old ones for every negative addend above -2^79.
* Mutants of the tile (``mac_tile``, release 1.1's bench): 28 of 30 and 19 of 20 caught. Two survivors are new and lie in the drain's prefix OR: ``value[77]`` stuck at 1 (seen only for a negative sum with bits 77 to 0 all zero, such as -2^78) and one OR node inverted (seen only for a negative sum with a run of zero bits under that node). The third is release 1.1's reset value of a lane's NaN flag, now at ``rtl/mac_lane.sv`` line 251. The first two get a test of their own in ``tests/drain`` (R62).

Freeze
------

This is release 2.0's RTL freeze. The outline is fixed so that the rows of the core, which snap to the site and row grid, hold the synthesized cells at 58%: a core of 75.328 um nominal gives rows of 75.276 x 75.060 um, and the die is 79.328 um square. The utilization check reads 58.02% (half a point allowed). The tile is 0.945 um narrower than release 1.1's, so the engine's tile channels grow to their 11.0 um cap and the east channel takes the remainder, inside the fixed die.
