R41 and R42: make signoff with the release bars
===============================================

After R40, ``make signoff`` was set to judge both levels with the sign-off command's release bars (``--release``), under which nothing may stand open.

R41, on commit cea686a from a clean checkout, ran each sign-off with ``--record --release``. Both sign-off steps stopped at once, and the ECO steps behind them found no report:

.. code-block:: text

   signoff run signoff/mac_tile.toml --record --release
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   FAIL tile-closed (5 s)
   FAIL engine-closed (4 s)

A release run compares its figures with ``runs/signoff.csv`` and does not rewrite it, so ``make signoff`` now passes ``--release`` alone (commit 568c5d5), and the record stays the one that R40 wrote.

R42 ran ``make signoff`` as one command on a fresh clone of 568c5d5, with ``build/`` a link to an empty folder. It took 47 minutes 20 seconds, and every step passed. The clone had no change afterwards.

.. code-block:: text

   PASS tile-final (94 s)
   PASS tile-closed (711 s)
   PASS tile-views (17 s)
   PASS engine-final (129 s)
   PASS engine-closed (1696 s)
   PASS tile-equivalence (7 s)
   PASS engine-equivalence (3 s)
   PASS checks (78 s)
   PASS checks-selftest (55 s)
   PASS broadcast-report (26 s)
   PASS tile-picture (6 s)
   PASS engine-picture (10 s)
   PASS handoff (8 s)
   13 passed, 0 failed

   SIGNOFF PASS mac_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mac_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       19 of 19 items passed, 0 s

Both reports are release reports. Every figure of both reports equals R40's, and so do the project checks' lines (flat setup +19.5 ps and hold +7.0 ps, insertion 416.4 ps, skew 33.2 ps, 17 and 2 scan chains with capture, latency 9 cycles in 16 of 16 tile and mode pairs). Neither level needed an ECO round. The figures of R40's record (``runs/r40_release_signoff.rst``) therefore stand for this run.

A clone outside the project's workspace has no lock folder beside it, so the sign-off command reports ``lock`` as not applicable there. In the project's own checkout ``signoff lock`` passes, and ``signoff run ... --only lock`` passes at both levels.
