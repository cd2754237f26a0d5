R74: release 3.0's layouts, power recovery at both grades
=========================================================

Both levels were built from commit 826259d (revision 3 in ``rtl/`` with the clock gates of the power recovery) in this project's checkout at the fixed eight threads, and judged by the four configurations with ``--record``, which wrote release 3.0's rows of ``runs/signoff.csv``. This is not a release run: the release bars and a clean checkout were not used (section What was not run).

Measures and their gains
------------------------

Each row is a tile layout measured by sign-off's power check alone (``--only power``) on the locked workload at 833.3 ps, so that the measures can be told apart. Release 2.2's figure is R73's.

.. list-table::
   :header-rows: 1

   * - Layout
     - Tile power
     - Clock tree
     - Change
   * - Release 2.2 (R73)
     - 12.615 mW
     - 2.090 mW, 221 BUFx12
     -
   * - Sized tree buffers under a BUFx12 root, one gate on the tile's operands
     - 12.405 mW
     - 1.826 mW, 288 buffers
     - -0.210 mW
   * - One operand gate per 16-bit word, the addend's sign copies in one flop (49 flops fewer)
     - 12.311 mW
     - 1.813 mW
     - -0.094 mW
   * - Power recovery after global routing, 5 ps margin (7,278 cells resized)
     - 11.365 mW
     - 1.813 mW
     - -0.946 mW
   * - Margin 0 ps
     - 11.355 mW
     - 1.813 mW
     - -0.010 mW
   * - Leaves of up to 30 sinks (release 3.0)
     - 11.278 mW
     - 1.694 mW, 257 buffers
     - -0.077 mW

The operand gates save nothing on the busy workload: the top's operand registers already changed only with a valid step, so the tile's input registers held their values. They count in the idle figure. The sizing is the largest gain: combinational power fell from 4.999 to 4.137 mW and the flops' from 5.258 to 5.062 mW, because smaller gates load the flops' outputs less.

Tile sign-off
-------------

.. code-block:: text

   SIGNOFF PASS mac_tile-1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 3.0, 833.3 ps
     - Release 3.0, 937.5 ps
   * - Power on the workload (target)
     - 12.615 / 11.224 mW
     - 11.278 mW (11.35)
     - 10.035 mW (10.10)
   * - Energy over the workload
     - 44.78 / 44.64 nJ
     - 40.03 nJ
     - 39.92 nJ
   * - Flops / combinational / clock network
     - 5.258 / 4.999 / 2.358 mW
     - 5.062 / 4.137 / 2.079 mW
     - 4.503 / 3.681 / 1.851 mW
   * - Setup at SS / hold at FF
     - +56.3 / +9.1 ps
     - +26.3 / +8.7 ps
     - +130.5 / +8.7 ps
   * - Clock latency / skew of the tile's registers
     - see R72
     - 153.6 / 12.7 ps
     - same tree
   * - Static IR drop, worst rail
     - 0.24% / 0.21%
     - 0.25%
     - 0.23%
   * - Cell area / synthesized cells / registers
     - 3,528.9 um2 / 20,561
     - 3,320.4 um2 / 20,512 / 3,785
     - same layout
   * - Utilization of the rows by the synthesized cells with scan flops
     - 58.02%
     - 57.75% (``make check-utilization``)
     - same layout
   * - Mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - same

The utilization stays within 58% +/- 0.5 point, so the outline is not fixed again: the tile stays a 79.328 um square (6,292.93 um2), with its pins as before, and the engine's floorplan is unchanged. The setup slack at 833.3 ps fell from +56.3 to +26.3 ps because the sizing spends slack for power. The margin of the recovery is 0 ps on global routes, and sign-off's extraction read about 9 ps better than the global routes in R73, so the recovery is followed by a setup and hold repair on propagated clocks.

The clock tree keeps its 30 ps skew bound. Its buffers are 202 BUFx6f, 24 BUFx4, 16 BUFx8 and 15 BUFx12, against 221 BUFx12 in release 2.2, and its power at 833.3 ps fell from 2.090 to 1.694 mW (instance report of the measurement run). The clock gates rose from 0.268 to 0.385 mW, with the eight operand gates.

What failed on the way
----------------------

* Recovery inside the global routing step sized no cell (margin 25 ps, then 10 ps, with and before an incremental routing session). Experiments on the routed database showed that the repair sizes nothing in a session in which the clocks have been propagated, whatever the margin, and nothing with threshold swaps allowed under the flow's dont_use list. The recovery now runs in a session of its own on ideal clocks with threshold swaps off, followed by the repair on propagated clocks (``flow/common/power_recovery.tcl``).
* With a margin of 30 ps the repair sized 6,489 cells and then took them all back, because the enables of the tile's operand gates stood at about 16 ps on global routes and it keeps nothing unless every path ends above its margin plus about 1% of the period. Hence the margin of 0 ps.
* One gate for all 128 operand flops put its enable path at +25.6 ps on global routes (the gate's clock pin arrived 105 ps before the registers' mean, and its setup is 47.8 ps at SS), which blocked the recovery. Eight gates of 16 flops each did not help: the path fell to about +16 ps, and the repair sized the gates up to ICGx5p33DC to ICGx8DC to drive their flops directly. Why the small gates' clock pins still arrive early was not analysed, and a layout with the single gate and the final recovery settings was not tried. The path is the tile's worst at global routing, and sizing cannot change it.
* The feeder's operand register and the load FIFO entries behind clock gates (release 3.0's first RTL): the top's tree builder, given only its trunk's nets, built nothing behind the gates, and with the gated nets added to its list the gated flops landed at up to 562.5 ps, 241 ps after the tiles' clock pins. Both keep their enable muxes, so the top's part of the operand measure is not made.

Engine sign-off
---------------

.. code-block:: text

   SIGNOFF PASS mac_engine-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mac_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 3.0, 833.3 ps
     - Release 3.0, 937.5 ps
   * - Power on the workload, SRAM estimates counted (target)
     - 173.3 / 157.4 mW
     - 153.3 mW (156.0)
     - 139.7 mW (141.7)
   * - Energy over the workload
     - 615.3 / 626.3 nJ
     - 544.1 nJ
     - 555.6 nJ
   * - Eight tiles, each at its own run
     - 100.9 mW
     - 90.2 mW
     - 80.3 mW
   * - SRAM views / estimates
     - 33.8 / 28.0 mW
     - 24.9 / 28.0 mW
     - 22.4 / 28.0 mW
   * - The top's own cells (clock network, flops, combinational)
     - 10.7 mW
     - 10.1 mW (1.73, 3.07, 5.34)
     - 9.0 mW
   * - Setup at SS / hold at FF (sign-off)
     - +74.9 / +8.9 ps
     - +54.1 / +4.5 ps
     - +158.3 / +4.5 ps
   * - Clock latency / skew of the top's registers
     - 383.5 / 19.3 ps
     - 396.3 / 24.4 ps
     - same tree
   * - Static IR drop, worst rail
     - 1.20% / 1.12%
     - 1.02%
     - 0.96%
   * - Mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - same

The SRAM views fell by 8.9 mW, not by half: the workload reads one bank of each buffer in almost every cycle and loads the other, so most SRAMs see an access in most cycles. The top's clock gates (ten ICGx5) cost 0.13 mW. The SRAM pins land at 411.9 to 430.2 ps at SS against a mean of 399.8 ps for the west tree's flops and 418.4 ps at the tiles' clock pins (``4_clock_groups.txt``), so they are balanced sinks. In the idle run they do not toggle.

Idle
----

``make idle-power`` on these layouts:

.. code-block:: text

   idle_power: tiles 5.95 mW (8 x 0.744, added from the tile's run), SRAM views 1.29 mW, own cells 4.33 mW
   idle_power: 11.57 mW without the SRAM estimates (28.0 mW), 39.57 mW with them, over 3336 ns

That is 25% of release 2.2's 46.33 mW (R73), against a target of at most half. The SRAM views fell from 33.54 to 1.29 mW (their leakage), the idle tile from 1.036 to 0.744 mW. Run on release 2.2's rebuild with the same configurations, the step fails as it should at 46.33 mW, and ``make idle-power-fails`` fails as it should on a busy run.

The project's checks
--------------------

``make -k checks`` on these layouts at 833.3 ps:

.. code-block:: text

   PASS setup func slow: WNS 23.6 ps, TNS 0.0 ps, worst path u_tile_2/gen_lane[0].u_lane.partial_carry_5$_DFF_P_/QN -> u_tile_2/gen_lane[0].u_lane.product[33]$_DFF_P_/D
   FAIL hold func fast: WNS -4.3 ps, TNS -5.6 ps, worst path wgt_tdata[53] -> u_wgt_load.entry_data[389]$_DFFE_PP_/D
   FAIL hold shift fast: WNS -4.1 ps, TNS -4.9 ps, worst path wgt_tdata[53] -> u_wgt_load.entry_data[389]$_DFFE_PP_/D
   PASS insertion func slow: 447.5 ps at g_wgt_bank[1].g_sram[0].u_sram.u_macro/clk over 32252 clock pins (limit 595 ps)
   PASS skew func slow: 48.5 ps, from 399.0 ps at u_tile_2/gen_lane[0].u_lane.decode_shift[3]$_DFF_P_/CLK to 447.5 ps at g_wgt_bank[1].g_sram[0].u_sram.u_macro/clk (limit 100 ps)
   PASS vt_mix mac_tile: SLVT 586 of 22771 standard cells = 2.6% (limit 32%)
   PASS vt_mix mac_engine: SLVT 558 of 15240 standard cells = 3.7% (limit 32%)
   PASS utilization: 57.75% (target 58% +/- 0.5 point)
   PASS channels: widest plain channel 11.392 um (limit 12 um, tile 79.328 x 79.328 um, 6 channels)
   PASS scan_shift mac_tile: 2 chains, 3810 flops, longest 1905
   PASS scan_shift mac_engine: 17 chains, 32335 flops, longest 2016
   PASS latency: 16 of 16 tile and mode pairs at 9 cycles
   PASS ir_hierarchy: worst VSS at u_tile_4, 8.35 mV = 1.19% (budget 3%)

The floorplan check first failed on all 25 of the tile's spare flops ("has no scan enable"): the repair had rebuilt ``scan_en``'s tree of inverter pairs, and the check took any inversion on the way as a fault. It now accepts an even count, and with it both levels pass with 0 faults. The scan shift of every chain passes through the same nets. The self-tests of the checks (``make checks-selftest``), the equivalence of both routed netlists with their RTL, the engine floorplan's limits, the crossing check at gate level with ``PASS_DONE``'s first stage forced late (224 late samples) and its two bad inputs, the pictures and the hand-off views passed.

The one miss is hold at FF: the flat check reads -4.3 ps on a weight load port into a FIFO entry, sign-off +4.5 ps on the top, both below the +5 ps of this release, and release 2.2 held +9.1 ps flat. The top's ECO round with the hold limit at 5 ps, on sign-off's parasitics and the project's constraints, read +9.4 ps and repaired nothing. Why the three readings differ was not found in this run. It is listed in ``tb/pending``.

What was not run
----------------

* ``make signoff`` from a clean checkout with the release bars. The four configurations ran with ``--record`` in this checkout, and the steps after them ran one by one.
* The gate-level bench of the project on the routed netlists; sign-off's gatesim ran every bench run on both levels' netlists.
* A layout with the single operand gate and the final recovery settings, and any measure of fewer flops beyond the addend's sign copies.
