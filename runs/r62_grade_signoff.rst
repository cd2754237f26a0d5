R62: whole sign-off of release 2.0's layouts at both grades
===========================================================

The frozen RTL (R61) was built at 833.3 ps on the frozen outlines, the tile at 79.328 um and the top at release 1.1's 429.408 x 211.68 um, and each layout was judged by all of its level's configurations in whole runs with ``--record``: ``mac_tile`` and ``mac_tile-1200`` side by side, then ``mac_engine-1200`` and ``mac_engine``, the last after the crossing entries of shift mode were added. The records in ``runs/signoff.csv`` come from these runs. Between them, the failures below were found and mended. None of the mends touched a layout, so the records stand for the layouts that ``make signoff`` rebuilds.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mac_tile-1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL mac_engine-1200 (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mac_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mac_tile``
     - ``mac_tile-1200``
     - ``mac_engine``
     - ``mac_engine-1200``
   * - Period
     - 937.5 ps
     - 833.3 ps
     - 937.5 ps
     - 833.3 ps
   * - Setup slack at SS
     - +157.7 ps
     - +53.5 ps
     - +198.8 ps
     - +94.6 ps
   * - Hold slack at FF
     - +8.4 ps
     - +8.4 ps
     - +0.6 ps
     - +0.6 ps
   * - Power at TT, workload
     - 11.1 mW
     - 12.5 mW
     - 156.5 mW
     - 161.2 mW
   * - Static IR drop, worst rail
     - 0.21%
     - 0.24%
     - 1.12%
     - 1.19%
   * - Latency, bench
     - 9 cycles
     - 9 cycles
     - 9 cycles
     - 9 cycles
   * - Mutants, all / control (the design's bench)
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 30 of 30 / 20 of 20, with the extra bench
     - 28 of 30 / 20 of 20

The top's hold slack of +0.6 ps is on ``scan_in[8]`` into tile 4's ``scan_in[0]`` in function mode, the only endpoint under +6.8 ps. The grade's configurations run every bench run at 833.3 ps, so their power and drop are those of 1.2 GHz. Both drops are within their shares (tile 1.0%, top 2.0%).

Failures and their mends
------------------------

* ``gatesim`` of the tile, at both grades: every run from the third random start and from all ones stopped on revision 2's assertion that the queue code changes by one bit per ``clk`` cycle (``mac_regs.sv:258``). The tile's configurations simulate the top's RTL around the tile's netlist, so the assertion runs there, and a random power-up state can hold the code 10, which no queue count gives. The assertion now waits for the first reset of the ``clk`` domain, as the others do (commit 5c8f962). The whole runs of the tile above pass ``gatesim`` with it.
* ``sdc`` of the tile: the shift mode's window for ``scan_en`` ([1.0, 6.25] ns) lay outside the '*' entry's [0.04, 5.0] ns. ``scan_en`` has its own entry ahead of '*' now.
* ``crossings`` of the top, shift mode: with ``scan_en`` free, ``rst_n`` and ``presetn`` reach their synchronizers in shift mode too, with no entry there. Both have a shift-mode reset entry now, and ``--only crossings`` on the layout passed 11 of 11 items.
* ``mutants``: the design's own benches left two survivors at each level in the new arithmetic (R61 for the tile). The tile's are caught by ``tests/drain/mac_tile_drain_tb.sv`` (30 of 30 with it), the top's, an inverted prefix-OR node seen only for a sum of exactly -2^62 and the positive saturated value stuck at zero, by ``tests/engine/mac_engine_arith_tb.sv`` (30 of 30, control 20 of 20 with it). The sign-off command counts these extra benches in CI's runs, not at a release, where the design's own bench reaches 28 of 30 against the bar of 26.

Beside sign-off, CI's floorplan check still held the tile to 1.1's die and did not follow a clock inverter (``CKINVDCx16``) that repair had put in the scan enable's tree, so it counted 64 scan flops without their enable. It now holds the tile to 79.328 um and the engine to its fixed die, and follows those inverters.

Not run
-------

The hand-off views, the flat check and the project's other checks on these layouts belong to the release run: R63 and R64 stopped on failures, and R67 is the release.

Correction
----------

``mac_engine-1200``'s power of 161.2 mW above counted each tile at its 937.5 ps power (11.1 mW), because the sign-off command took the newest tile run, here ``mac_tile``'s. At 1.2 GHz with the tiles at 12.5 mW the top reads 172.3 mW (R63, R64, R67). The top's drop is unchanged. The other figures of this run stand.
