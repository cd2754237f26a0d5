R73: release 2.2's power, the starting figures of release 3.0
=============================================================

We rebuilt release 2.2 with one ``make signoff`` in a clean clone of commit ba421b9 (``build/`` a link to an empty folder) and read sign-off's power check on the locked workload (TT, no glitch power) and its instance report, at both grades. The clone stood beside the new lock, so the lock check failed in all four configurations (it holds revision 3's testbench and a tile limits file without the outline goal), and with it the top's levels check and the release verdicts: 32 of 34 steps passed, ``tile-closed`` and ``eco2-closed`` failed on the lock alone. Every figure below matches R72's to the last digit.

Busy workload
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 833.3 ps
     - 937.5 ps
   * - Tile, total
     - 12.615 mW
     - 11.224 mW
   * - Tile internal / switching / leakage
     - 8.322 / 4.264 / 0.030 mW
     - 7.401 / 3.793 / 0.030 mW
   * - Tile flops / combinational / clock network
     - 5.258 / 4.999 / 2.358 mW
     - 4.676 / 4.449 / 2.099 mW
   * - Tile energy over the workload (3,549.9 and 3,977.6 ns)
     - 44.78 nJ
     - 44.64 nJ
   * - Engine, total
     - 173.341 mW
     - 157.445 mW
   * - Engine macros (eight tiles, SRAM views, SRAM estimates)
     - 162.685 mW
     - 147.951 mW
   * - Engine's own cells: flops / combinational / clock network / leakage
     - 3.089 / 5.800 / 1.768 / 1.325 mW
     - 2.752 / 5.168 / 1.574 / 1.325 mW
   * - Engine energy over the workload
     - 615.3 nJ
     - 626.3 nJ

The engine's leakage figure holds the SRAMs' views (0.129 mW each). By unit at 833.3 ps, from the instance reports:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - mW
   * - Tile lanes' flops
     - 3,311
     - 4.801
   * - Tile logic
     - 18,683
     - 4.999
   * - Tile clock tree (BUFx12 alone)
     - 221
     - 2.090
   * - Tile input and control flops
     - 191
     - 0.395
   * - Tile clock gates
     - 54
     - 0.268
   * - Tile drain flops (gated)
     - 357
     - 0.061
   * - Engine: eight tiles, each at its own run
     - 8
     - 100.92
   * - Engine: SRAM views (``ce`` or not, the clock pin costs the same)
     - 10
     - 33.76
   * - Engine: the specification's SRAM estimates
     - 10
     - 28.0
   * - Engine: cells at the top level (repair and broadcast buffers)
     - 14,492
     - 5.835
   * - Engine: clock tree
     - 116
     - 1.768
   * - Engine: ``u_act_load``, ``u_wgt_load``, ``u_feeder``, ``u_result``, others
     - 1,821
     - 1.032, 0.917, 0.551, 0.371, 0.183

Among the lanes' registers the addend (560 flops, 1.16 mW, about 2.1 uW each) and the aligned magnitude (504, 0.84 mW) cost most, and the eight sign copies of each addend are equal.

Global routes read the tile's worst setup path at 46.6 ps where sign-off read +55.5 ps at 833.3 ps, so the router's estimate is about 9 ps pessimistic. The flow's margins at global routing in R74 rest on that.

Idle
----

The idle run (``tests/power/mac_engine_idle_tb.sv``) resets both domains, waits 50 cycles and then holds every port quiet for 4,000 ``clk`` cycles at 833.3 ps, with ``pclk`` at 5 ns. The tile is measured where it stands in the engine (``mac_tile-idle``), and the engine (``mac_engine-idle``) with each tile at that run's power and the SRAMs by their views alone: ``scripts/idle_power.py`` takes the specification's estimates (28.0 mW) out. These measurement runs are not judged as a whole, and the engine run counted the tiles at zero, so the script adds them from the tile's run and checks that the parts add up. Both runs were made with the measurement configurations of commit 781a63e on this rebuild (``make idle-power IDLE_BUILD=... IDLE_TOP=.../eco2/final``).

.. code-block:: text

   idle_power: tiles 8.29 mW (8 x 1.036, added from the tile's run), SRAM views 33.54 mW, own cells 4.50 mW
   idle_power: 46.33 mW without the SRAM estimates (28.0 mW), 74.33 mW with them, over 3336 ns

Of the idle tile's 1.036 mW the clock tree is 0.625 mW and the ungated input and control flops 0.291 mW. Of the idle engine the SRAM views are 72%. Half of release 2.2's idle figure, the target, is 23.16 mW.

What the idle run leaves out: glitch power, like every run here; the SRAM estimates, which stand for the IR analysis alone; any activity of the scan ports, which are held low; and the transition into and out of idle. The tile's power comes from tile 0's place in the engine and stands for all eight.

What was not run
----------------

The release bars and the record checks were not judged on this rebuild, because the lock fails beside the new lock. Release 2.1's DEF digests matched before the change, as in R72.
