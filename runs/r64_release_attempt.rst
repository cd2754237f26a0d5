R64: second release run of 2.0 from a clean checkout of 81f8c2c, all four sign-offs passed, one step failed
==========================================================================================================

Commit 81f8c2c (R63's mend) was cloned into an empty folder inside the project's workspace, ``build/`` was made a link to an empty folder, and ``make signoff`` ran once. CI's run of the same commit and the rebuilds of releases 1.1 and 1.0 (R65, R66) shared the machine at a lower priority. The whole run took 2 hours 22 minutes, 107 minutes of it in the top's two sign-off runs one after the other.

.. code-block:: text

   PASS tile-final (121 s)
   PASS tile-closed (1657 s)
   PASS tile-views (29 s)
   PASS engine-final (205 s)
   PASS engine-closed (6409 s)
   PASS engine-floorplan-limits (39 s)
   PASS tile-equivalence (7 s)
   PASS engine-equivalence (5 s)
   PASS checks (80 s)
   PASS checks-selftest (63 s)
   PASS crossing-check (3 s)
   PASS crossing-check-fails (3 s)
   PASS crossing-check-gates (8 s)
   PASS crossing-check-gates-fails (10 s)
   PASS broadcast-report (23 s)
   FAIL worst-paths (0 s)
       FAIL worst_paths top: build/signoff/mac_engine-1200/timing/func/SS/setup.rpt:1: text outside a path: [WARNING STA-1010] No common period was found between clocks clk and pclk.
   PASS tile-picture (6 s)
   PASS engine-picture (9 s)
   PASS engine-picture-mesh (9 s)
   PASS handoff (9 s)
   PASS engine-bump-trial (0 s)
   20 passed, 1 failed

   SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mac_tile-1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mac_engine-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mac_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All four sign-off runs used the release bars and passed their record checks (17 of 17 items for each tile run, 19 of 19 for each top run); neither level needed an ECO round.

The failure
-----------

At 833.3 ps, ``clk`` and the 5 ns ``pclk`` have no common period, and the timer opens the top's function-mode reports of ``mac_engine-1200`` with the warning STA-1010. The crossings between the clocks are bounded by ``set_max_delay`` of one ``clk`` period, so no reported path depends on a common period. The project's worst-path report refuses any text outside a path, as it should for an unknown line, and so failed. At 937.5 ps the two periods have a common multiple (15 ns), which is why release 1.1's runs never showed the message.

Mend (commit da8acf5): that one message is printed as a note, and any other text outside a path still fails. Two self-test cases were added: a report opening with STA-1010 must pass, one opening with another message must fail. With the mended script on this run's build, ``make worst-paths`` passed with the two notes, and ``make worst-paths-selftest`` passed its six cases. Nothing else of the run depends on the script, and the next release run is R67.
