R15: whole sign-off of the tile passes
======================================

The layout of R11 was judged again with ``signoff run signoff/mac_tile.toml --record`` on commit 5f6c6c9, which holds the testbench that catches every drawn mutant (40f2f10) and the assertions that wait for the first reset. The verdict is SIGNOFF PASS, with 26 checks passed and frozen, macros, antenna, rebuilt, levels, goals, faults and record not applicable.

Report lines::

    PASS  gatesim      24 of 24 items passed, 611 s
    PASS  bench        15 of 15 items passed, 509 s
    SIGNOFF PASS mac_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R13 (FAIL on gatesim)
     - R15
   * - Setup slack at SS
     - +24.1 ps
     - +24.1 ps
   * - Hold slack at FF
     - +8.0 ps
     - +8.0 ps
   * - Gate-level runs passed
     - 0 of 24
     - 24 of 24
   * - Power on the workload
     - 11.10 mW
     - 11.10 mW
   * - Cell area
     - 3,572 um2
     - 3,572 um2

The layout did not change between the runs, so runs/signoff.csv kept its figures. The DRC deck ran on 36 of the die's 81 windows, as the sign-off command samples a die of this size, and 12,164 markers of nine rules that stock blocks also break were not judged.
