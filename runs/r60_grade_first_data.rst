R60: first data at 833.3 ps, revision 2 on the 1.1 floorplans
==============================================================

Revision 2 (ECO 1 folded into ``rtl/``, commit c01e029) was taken through synthesis, placement, the clock tree and routing at both levels with ``CLOCK_PERIOD_PS`` = 833.3, on the floorplans of release 1.1: the tile's 80.273 um outline and the top's die of 429.408 x 211.68 um. Scan flops, clock gates, OCV and uncertainty were in from synthesis on. Both layouts were then timed by the grade's sign-off configurations (``--only slack``) and by the flat check.

The starting figures were those of release 1.1's layouts, which were synthesized for 937.5 ps: read at 833.3 ps they left 1,087 tile endpoints and 4 top endpoints below zero, the worst at about -80 ps in the drain's negation and the product's final addition. Synthesized for 833.3 ps, the same RTL closes at both levels with margin, and the cell area with scan flops grows by 0.4% (3,374.2 to 3,388.3 um2).

Tile
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 937.5 ps (R52)
     - 1.1's layout read at 833.3 ps
     - Revision 2 built at 833.3 ps
   * - Cells, synthesized
     - 21,617
     -
     - 21,713
   * - Cell area with scan flops (um2)
     - 3,374.2
     -
     - 3,388.3
   * - Setup, placed (flow, ideal clock)
     -
     -
     - +55.1 ps
   * - Setup, sign-off at SS
     - +24.1 ps
     - -80.1 ps
     - +51.2 ps
   * - Hold, sign-off at FF
     - +8.0 ps
     - +8.0 ps
     - +7.9 ps

Worst setup slack at SS by stage, from sign-off's worst path for each endpoint:

.. code-block:: text

   slack ps  endpoints  stage
      51.2       94     partial_carry -> product        (the product's final addition)
      53.8       80     u_drain.value -> u_drain.magnitude (the drain's negation)
      54.0      370     acc -> acc                     (the accumulate-and-saturate loop)
      54.0      173     partial_sum -> product
      54.9      614     addend -> acc
      58.0      265     aligned_sign -> addend         (the addend's negation)
      71.6      193     wgt_operand -> partial_carry   (radix-4 rows and carry-save)
      74.1      319     aligned -> addend
     108.7        1     wgt_in -> scan_out
     123.7       32     u_drain.result_data -> result_data

The four arithmetic stages that the plan named lie within 7 ps of each other, so no single stage binds.

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 937.5 ps (R52)
     - Revision 2 built at 833.3 ps
   * - Cells, synthesized (top's own)
     - 6,530
     - 6,477
   * - Setup, placed (flow, ideal clock)
     - -21.6 ps (``scan_out[12]``)
     - -125.7 ps (``scan_out[6]``)
   * - Setup, routed (flow)
     -
     - +78.0 ps
   * - Setup, sign-off at SS
     - +89.6 ps
     - +82.4 ps
   * - Hold, sign-off at FF
     - +6.7 ps
     - +3.3 ps

The placed figure times the tiles' ``scan_out`` arcs, which carry the tiles' clock insertion, against an ideal top clock, as in release 1.1. The tree removes it. Worst setup slack at SS by interface, sign-off of ``mac_engine-1200``:

.. code-block:: text

   slack ps  path
      82.4   act_tvalid -> u_act_load.beat_count      (load inputs, 420 ps budget)
      83.5   wgt_tdest -> u_wgt_load.write_enable
     147.4   u_feeder.feed_wgt -> u_tile_3/wgt_data   (feeder to the farthest tiles)
     176.0   u_feeder.feed_last -> u_tile_7/step_last
     181.9   u_tile_3/result_saturated -> u_regs.flags (tiles' events to the sticky flags)
     193.8   u_tile_0/result_data -> u_result.res_tdata
     207.1   u_tile_7/nan_input -> u_regs.flags
     248.5   rst_n -> u_reset_sync.stage1              (bound of one clk period)

The tiles' flag events, the worst paths of release 1.1's top, now meet with +182 ps or more, so no register near the tiles is needed and no sticky flag moves by a cycle (G-6).

Flat
----

The flat check at 833.3 ps, with both routed netlists and their SPEF: setup +48.3 ps at SS (tile 3's drain, ``u_drain.value`` to ``u_drain.magnitude``), hold +7.2 ps at FF, both modes. It times the port budgets from the mean clock arrival over the tiles' flops too, and no port is among the worst paths, so ``wgt_tready`` meets (G-2). Clock insertion is 421.5 ps and skew 30.2 ps.

Tile boundary
-------------

The top's part of each boundary path, the period less uncertainty, the top's slack and the tile's part measured by the tile's own sign-off: at most 554 ps into a tile (weights to tile 3) and 480 ps out of one. The tile's constraints gave the top 550 ps both ways, so the top's real part into a tile was 4 ps over. The budgets are now 600 ps in and 520 ps out at both grades (specification, section Tile boundary budgets; G-9).

Constraints changed with this run
---------------------------------

* The shift mode leaves ``scan_en`` free at both levels (G-7). The first top run then failed shift-mode setup by -5.99 ns on 20 endpoints: ``scan_en``, timed from ``clk``, reached the ``pclk`` synchronizers' first stages under the crossing bound of one function-mode period. The bounds now start at the registers, and the next run passed 36 of 36 slack items. The tile's shift mode with a settling time of 10 ps in place of 3.75 ns failed as it should (run ``g7_settle`` below).
* The crossing bounds take the grade's period (G-3), and the crossing check ran at 833.3 ps: revision 2 passed 4,000 reads with 476 across a 1 to 2 step and 264 resets of a full queue; release 1.0's encoding failed (``QUEUE_COUNT read 0, allowed 1 or 2``).

Review of the grade's plan
--------------------------

A review of the plan, with no part in it, recomputed its budgets at 833.3 ps from the sign-off databases of release 1.1 and found G-6 to G-11 (design review). Cases it worked without a fault: about 634 ps of logic per stage; the SRAM read to the feeder register at +184.7 ps on the typical-only view; the feeder to the far tile at +48.3 ps and the far tile to the result register at +211.6 ps; the load and command port paths at +22 to +74 ps but for ``wgt_tready``; clock insertion 416.4 ps and skew 33.2 ps, which do not depend on the period; static IR drop scaled by 937.5/833.3 to 1.25% in the top and 0.25% in the tile; the clear mask's bound; the 9-cycle latency; hold at FF, which does not depend on the period. These are estimates from release 1.1 and are replaced by the figures above where this run measured them.

Not run here
------------

No power or IR analysis, DRC or LVS at 833.3 ps in this run, and no gate-level simulation. Those come with the grade's whole sign-off.
