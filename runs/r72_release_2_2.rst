R72: release 2.2, one make signoff from a clean checkout of ba421b9
===================================================================

Release 2.2 is revision 3 of the register interface made in metal alone on release 2.1's routed top (R71). The run was one ``make signoff`` in a fresh clone of commit ba421b9 with ``build/`` a link to an empty folder, on a machine that had none of the earlier builds. It started at 11:24 and ended at 12:48 UTC, 84 minutes of wall clock, and gave 34 of 34 steps passed (``scripts/ci_steps.sh``).

Steps
-----

.. code-block:: text

   PASS tile-final (82 s)
   PASS tile-closed (1423 s)
   PASS tile-views (9 s)
   PASS engine-final (111 s)
   PASS eco2-start-check (3 s)
   PASS eco2-layout (28 s)
   PASS eco2-closed (3033 s)
   PASS engine-floorplan-limits (25 s)
   PASS tile-equivalence (6 s)
   PASS engine-equivalence (4 s)
   PASS eco2-equivalence (21 s)
   PASS eco2-equivalence-fails (7 s)
   PASS eco2-wiring (12 s)
   PASS eco2-wiring-fails (21 s)
   PASS checks (75 s)
   PASS checks-selftest (60 s)
   PASS eco2-floorplan-fails (9 s)
   PASS crossing-check (1 s)
   PASS crossing-check-fails (2 s)
   PASS crossing-check-gates (6 s)
   PASS crossing-check-gates-fails (5 s)
   PASS eco2-model-test (2 s)
   PASS eco2-bench (11 s)
   PASS eco2-bench-fails (11 s)
   PASS eco2-crossing-check (3 s)
   PASS broadcast-report (19 s)
   PASS worst-paths (0 s)
   PASS tile-picture (6 s)
   PASS engine-picture (6 s)
   PASS engine-picture-mesh (7 s)
   PASS handoff (6 s)
   PASS engine-bump-trial (1 s)
   PASS eco2-lef-compare (3 s)
   PASS eco2-lef-compare-fails (3 s)
   34 passed, 0 failed

The start
---------

The tile and release 2.1's top were rebuilt from the committed sources and their routed DEFs matched release 2.1's digests (``eco/release_2_1.md5``) before the change:

.. code-block:: text

   md5sum --check eco/release_2_1.md5
   build/engine/final/mac_engine.def: OK
   build/mac_tile/final/mac_tile.def: OK

The ECO'd top's DEF has the digest 54700c26a607fccf1feba76667fa2d9f and its GDS 86cdaf01fa694c5dd466cdee592b2a92 in this run. Its sign-off rows equal R71's record rows to the last digit.

Sign-off
--------

Each configuration ran with the release bars (``--release``), and each compared its figures with ``runs/signoff.csv`` (record check):

.. code-block:: text

   SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mac_tile-1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mac_engine-eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mac_engine-eco2-1200: 31 passed; not applicable: antenna, rebuilt, faults

Excerpts of ``mac_engine-eco2-1200``:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
         base_layers 0 changes; pins 0; outline 0; ports 0; clock_tree 0; layer/V7 0; layer/M8 0; layer/V8 0; layer/M9 0
         cells added 0, removed 0, resized 0, moved 0; nets rerouted 45
   PASS  goals        14 of 14 items passed
   PASS  mutants      2 of 2 items passed
         all: 28 of 30 caught (2 others proved equivalent); control: 20 of 20 caught
   PASS  drc          3 of 3 items passed (the deck ran on 190 of the die's 946 windows)
   PASS  ir           drop/VDD 1.0421 %, drop/VSS 1.2013 % (at most 2)
   slack setup/func/SS 0.074926 ns, act_tdest to u_act_load.write_enable[0]$_SDFF_PP0_/D
   slack hold/func/FF 0.008899 ns, u_wgt_load.entry_data[425]$_DFFE_PP_/QN to u_wgt_load.burst_long_q$_SDFF_PP0_/SI
   clocks: latency 383.5 ps, skew 19.3 ps, slew 22.4 ps; power 173.3 mW at TT on the workload

.. list-table:: Figures
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Power at TT
     - Worst drop
     - Mutants, all / control
   * - ``mac_tile``
     - +160.5 ps
     - +9.1 ps
     - 11.22 mW
     - 0.21%
     - 28 of 30 / 19 of 20
   * - ``mac_tile-1200``
     - +56.3 ps
     - +9.1 ps
     - 12.62 mW
     - 0.24%
     - 28 of 30 / 19 of 20
   * - ``mac_engine-eco2``
     - +179.1 ps
     - +8.9 ps
     - 157.4 mW
     - 1.12%
     - 28 of 30 / 20 of 20
   * - ``mac_engine-eco2-1200``
     - +74.9 ps
     - +8.9 ps
     - 173.3 mW
     - 1.20%
     - 28 of 30 / 20 of 20

The project's checks
--------------------

At 833.3 ps (``make checks``): flat timing +52.9 / +9.1 ps, insertion 423.8 ps and skew 34.7 ps, SLVT 0.8% and 8.2%, utilization 58.02%, widest channel 11.392 um, the floorplan check of both levels with the ECO'd top's used cells (14 complete clusters of 20), scan through 2 and 17 chains, gate-level latency 9 cycles in 16 of 16 tile and mode pairs, the IR drop across the levels 1.27% (VSS, tile 4). The checks' bad inputs all failed as they should (``checks-selftest``, ``eco2-*-fails``).

After the run, on the same build: ``make ir-hierarchy`` on the 937.5 ps runs gave 1.14% (VSS, tile 4, 7.96 mV); the flat check's function-mode runs with ``CLOCK_PERIOD_PS=937.5`` gave +157.1 / +9.1 ps; ``make integration-figures`` passed the port budgets at both corners. Revision 3's bench at gate level, added to ``make signoff`` after this run (commit f91a8e6) and run on this build: the register runs ``apb`` and ``pass_done`` passed on the ECO'd routed top with the routed tiles (2 of 2, ``make eco2-bench-gates``) and failed on release 2.1's routed top (0 of 2, ``ID 4d430702, expected 4d430703`` and ``FLAGS 0000002d, expected 6d, PASS_DONE differs``, ``make eco2-bench-gates-fails``). The project's own gate-level run takes these two runs alone; the sign-off command's gatesim check of the routed netlist passed in both ECO configurations (24 of 24 items).

Equivalence, wiring and views: ``eco2-equivalence`` (two steps, both EQUIVALENT) and its bad input, ``eco2-wiring`` (45 nets, layers M2 to M7 and V1 to V6 changed), the gate-level crossing check of revision 3 on the ECO'd netlist, the LEF's 717 pins and size equal to release 2.1's, the views check with 96 unread inputs and the manifest of 30 files under ``build/handoff``.

CI
--

``.ci/run`` in a fresh clone of ba421b9 with an empty HOME, beside this run: 19 of 19 steps passed in 22 minutes.

What was not run
----------------

* Release 2.1 was not rebuilt from bf9042d in its own clean clone in this run. Its tile and top were rebuilt from ba421b9's unchanged sources and matched 2.1's routed DEFs byte for byte.
* The record runs of R71 ran in the project's checkout on another machine, whose sign-off reports were lost with it. The rows that they wrote are committed (ba421b9), and this run's record check holds its figures to them.
