R22: first sign-off runs of the routed top
==========================================

Based on commit 13691cc, on the layouts of R20 and R21. Three runs of the timing and layout checks alone (``make engine-signoff-partial``) were made while the tile's own whole run was not there yet, and a whole run (``make engine-signoff``) once it had passed.

The first partial run failed two checks. The clock slew at TT reached 83.8 ps on 67 flops, against the limit of 60 ps, on the leaves that also drove SRAM clock pins (see R20). The static drop failed on both rails:

.. code-block:: text

   fail drop/VDD: 2.0889 % (at most 2), 14.6 mV at g_wgt_bank[1].g_sram[0].u_sram.u_macro (44.842, 170.208)
   fail drop/VSS: 3.509 % (at most 2), 24.6 mV at load_slew9256 (30.51, 105.3)

The drop is spread over the whole SRAM column, 19 to 25 mV on ground from its south edge to its north edge, and under 2 mV over the tiles. The column holds most of the top's flops, the hold buffers in front of the SRAMs and the SRAMs themselves. Its nearest ground bumps stand at x = 50 um, 20 to 50 um east of it, while a supply bump stands over it at x = 25 um. Two 2 um M8 and M9 straps per rail in each 10.8 um period, in place of one 1.6 um strap, and M5 straps every 2.16 um, in place of 4.32 um, lowered it, but not enough.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock slew at TT (ps)
     - Drop VDD (%)
     - Drop VSS (%)
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
   * - SRAMs on flop leaves, one M8 and M9 strap per rail
     - 83.8
     - 2.09
     - 3.51
     - +78.0
     - +7.0
     - 67.8
   * - SRAM leaf buffers, two straps per rail
     - met
     - met
     - 3.04
     - +134.1
     - +5.8
     - 67.6
   * - M5 straps every 2.16 um
     - met
     - met
     - 2.74
     - +96.9
     - +4.0
     - 156.4

The power of the last run counts each tile with the 11.1 mW of the tile's own run, which the earlier runs left out because that run was not there yet.

The whole run took 79 minutes on four cores, most of it in the DRC deck, and ended in FAIL with 23 checks passed. Timing, clocks, routing, DRC, LVS (traced, since the kit has no LVS deck), power and crossings pass. The misses are listed in the project's pending list with their causes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - ir
     - VSS 2.74% against 2%, VDD met
     - SRAM column far from the ground bumps (above)
   * - structure
     - 97 unread inputs
     - reserved inputs not yet listed, now listed under ``[[allow]]`` and passing
   * - equiv, rtl
     - 16 of 1,726 macro inputs differ
     - the tiles' scan inputs come from the top's flops through the stitched chains
   * - gatesim
     - 0 of 24
     - an assertion inside the RTL tile fired at time 0, before any reset
   * - levels
     - tile run out of date
     - the tile's RTL changed after its own whole run
   * - record
     - error
     - no row for the top in the run table yet

.. code-block:: text

   figures: die_area_um2=90897 cell_area_um2=1861.9 wire_length_um=2.3819e+05 power_mw=156.43 period_ns=0.9375 setup_slack_ns=0.096882 hold_slack_ns=0.003956
   SIGNOFF FAIL mac_engine (not signed off): 23 passed; failed: gatesim, equiv, rtl, structure, ir, levels, record

Not run: the structure fix with the rest of a whole run. It was checked alone (``--only structure``).
