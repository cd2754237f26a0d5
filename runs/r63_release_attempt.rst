R63: first release run of 2.0 from a clean checkout of e069c79, stopped on a record failure
==========================================================================================

Commit e069c79 was cloned into an empty folder inside the project's workspace, ``build/`` was made a link to an empty folder, and ``make signoff`` ran. The machine was shared with CI's run of the same commit and with rebuilds of releases 1.0 and 1.1 (R65, R66), all at a lower priority.

.. code-block:: text

   PASS tile-final (137 s)
   PASS tile-closed (1621 s)
   PASS tile-views (17 s)
   PASS engine-final (149 s)
   engine-closed: mac_engine-1200 failed; mac_engine stopped in its drc group

   SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mac_tile-1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 172.28, recorded as 161.24 (within 3.22)
   SIGNOFF FAIL mac_engine-1200 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Both tiles' and the top's timing equal R62's to the last digit: tile +157.7 / +8.4 ps at 937.5 ps and +53.5 / +8.4 ps at 833.3 ps, top +94.6 / +0.56 ps at 833.3 ps.

Cause
-----

The top's power counts each tile with the power of the tile's own sign-off run, and its ``levels`` check reads that run's verdict. With no report named in the tile's ``[[macro]]`` entry, the sign-off command took the newest run of the tile: ``levels`` says ``build/signoff/mac_tile-1200/report.json says PASS``. ``make tile-closed`` runs the two grades' tile configurations side by side, and here ``mac_tile-1200`` finished 14 s after ``mac_tile``, so the top counted each tile at 12.51 mW (1.2 GHz). In R62 the order was the other way round: ``mac_engine-1200`` counted the tiles at their 937.5 ps power (11.13 mW), and its recorded 161.24 mW left out 8 x 1.38 = 11.0 mW of the tiles at 1.2 GHz. ``mac_engine`` in this run would have counted the tiles at 1.2 GHz as well (8 x 12.51 mW, about 167.5 mW against its record of 156.5 mW).

Mend (commit 81f8c2c)
---------------------

The tile's ``[[macro]]`` entry moved from the shared design file into each top configuration, with ``report`` naming the tile's run of the same grade: ``build/signoff/mac_tile/report.json`` for ``mac_engine`` and ``build/signoff/mac_tile-1200/report.json`` for ``mac_engine-1200``. On this run's layouts, with the new configurations:

.. code-block:: text

   signoff run signoff/mac_engine_1200.toml --only levels,power,record --record
   PASS  power        4 of 4 items passed, 294 s
           note: each mac_tile counts with the 12.51 mW of its own run
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=172.28            (written to runs/signoff.csv in place of 161.238)

   signoff run signoff/mac_engine.toml --only levels,power,record
   PASS  power        4 of 4 items passed, 304 s
           note: each mac_tile counts with the 11.13 mW of its own run
   PASS  record       2 of 2 items passed, 0 s
   figures: power_mw=156.5

The top's drop at 1.2 GHz stays 1.20% (8.39 mV): the tiles' current does not enter the top's grid analysis, which reads only the top's own cells and the SRAMs.

The rest of the steps
---------------------

After ``make signoff`` was stopped, the steps that follow ``engine-closed`` ran on this run's build, to find any other failure before the next release run. They are no release: ``worst-paths`` was left out, since it reads the top's sign-off runs.

.. code-block:: text

   PASS engine-floorplan-limits (49 s)
   PASS tile-equivalence (10 s)
   PASS engine-equivalence (5 s)
   PASS checks (168 s)
   PASS checks-selftest (145 s)
   PASS crossing-check (6 s)
   PASS crossing-check-fails (6 s)
   PASS crossing-check-gates (16 s)
   PASS crossing-check-gates-fails (31 s)
   PASS broadcast-report (63 s)
   PASS tile-picture (12 s)
   PASS engine-picture (13 s)
   PASS engine-picture-mesh (11 s)
   PASS handoff (12 s)
   PASS engine-bump-trial (1 s)
   15 passed, 0 failed

The release run is R64, on 81f8c2c.

Note added at release 2.1
-------------------------

The diagnosis above, that the tiles' current does not enter the top's grid analysis, was wrong. The top's IR run gives every ``u_tile_*`` instance the 12.51 mW of the tile's run, and its voltage report lists one terminal for each tile and rail, at the tile's centre. In the top's VSS report of R68 (commit a077817) the drop there is 4.25 to 7.37 mV, worst at tile 4 (1.05%):

.. code-block:: text

   u_tile_3,VSS,M1,372.7620,159.3000,0.004250
   u_tile_4,VSS,M1,101.4660,49.0880,0.007372

The top's worst node, 8.39 mV (1.20%) there as in this run, is at ``g_wgt_bank[1].g_sram[3]`` in the west column and not at a tile, so it need not move with the tiles' power. The drop at a tile's cells is the top's drop at the tile's terminal plus the tile's own, at most 8.93 mV (1.28%) on VSS at tile 4 in R68, against the specification's 3% (``make ir-hierarchy``).
