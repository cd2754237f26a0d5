R68: the tile's operands bench and the stuck inputs of the drain's negation
===========================================================================

Release 2.0's list of known limits said that the tile's drain bench drives powers of two only, so that accumulator bits 0 to 11 are always zero there and stuck-at-0 faults on the inputs of the drain negation's prefix OR would pass it. That was reasoning; this run measured it and closed the gap with a bench, on commit f289e41 (a077817 adds the simulator's row to the tool table).

Faults
------

Each of the 80 inputs of the prefix OR (the line ``found = bits;`` of ``ones_below`` in ``rtl/mac_drain.sv``) was held at 0 and then at 1 in a copy of the RTL, and each tile bench ran on each copy in the simulator, one run at a time (``make stuck-negation``, ``scripts/stuck_negation.py``). Before the new bench:

.. code-block:: text

   mac_tile_drain_tb: stuck at 0 caught on bits 15-55
   mac_tile_drain_tb: stuck at 1 caught on bits 0-78
   FAIL stuck-negation: stuck at 0 on bits 0-14 caught by no bench

So the limit was wider than listed: bits 12 to 14 held at 0 also passed, because the drain bench's sums with a set bit that low have no other bit within reach of an FP16 result's rounding. A stuck-at-0 input p matters only where p is the lowest set bit of a negative sum: the negation then leaves the bits from p + 1 up to the next set bit of the two's complement uninverted, and the magnitude reads 2^(p+1) too large. That shows only where it moves the FP16 rounding across a tie.

The bench
---------

``tests/drain/mac_tile_operands_tb.sv`` drives the tile alone and checks each beat, its cycle, mode, first and last flags and saturation against the reference model of the engine's bench (``tb/mac_tb_pkg.sv``):

* Tie passes: lane by lane the sum S x (2^k + 2^(k-11) - 2^p) just below a rounding tie and S x (2^k + 2^(k-11) + 2^p) just above it, in accumulator units of 2^-40, for p from 0 to 41, S = +1 and -1, k = 55 for every p, k = 26 for p below 12, and one more k for each p with the negative sum below the tie. Bits 0 to 11 can be set only by a truncated product: the operands of exponent 1 and 2 are searched so that floor(a x b / 128) = 16384 - 2^p or 16384 + 2^p.
* 160 random passes: FP16 with every significand bit in use, exponents around a centre drawn for each pass so that results fall below, inside and above the FP16 range, zero and subnormal operands, and steps that repeat the step before with the sign turned and the significand moved by up to three units so that the sum cancels down to its low bits; INT16 with operands at the range's ends and passes of up to 64 steps, beyond the INT32 range; chained passes and mode changes, which restart the sum.

The generator is a fixed xorshift sequence with one call a statement, so the simulator and Verilator (which the sign-off command uses) draw the same steps: both printed the same counts.

.. code-block:: text

   operands: 3863 steps, 1379 beats checked, 0 failed
   operands: 421 beats FP16 negative
   operands: 353 beats FP16 positive
   operands: 185 beats FP16 saturated
   operands: 14 beats FP16 zero
   operands: 100 beats INT32 negative
   operands: 124 beats INT32 positive
   operands: 182 beats INT32 saturated
   BENCH PASS

With both benches:

.. code-block:: text

   mac_tile_drain_tb: stuck at 0 caught on bits 15-55
   mac_tile_drain_tb: stuck at 1 caught on bits 0-78
   mac_tile_operands_tb: stuck at 0 caught on bits 0-41
   mac_tile_operands_tb: stuck at 1 caught on bits 0-40
   listed as redundant, stuck at 0: bits 56-79
   listed as redundant, stuck at 1: bits 79
   PASS stuck-negation: 135 of 160 caught, the other 25 listed as redundant

The 25 are redundant by reasoning, not by a proof: held at 0, an input of bit 56 or higher changes only a negative sum whose lowest set bit is that high, so its magnitude is at least 2^56 either way and the FP16 result saturates (INT16 results take the sum without the negation); the OR of bit 79 feeds no output, since ``ones_below`` drops it. The check fails if a listed fault is ever caught, so the list cannot hide a fault that a bench sees. ``make stuck-negation-fails`` runs the check with the drain bench alone, which must fail on bits 0 to 14 held at 0, and it does. CI runs both.

The sign-off command's mutant check counts the new bench with the others: CI's run of ``mac_tile`` on a077817 (``--only lock,design,bench,coverage,mutants``) caught 30 of 30 mutants and 19 of 20 control mutants and covered 100% of lines and branches; the design's own bench alone, which is what binds at a release, still catches 28 of 30 and 19 of 20, as in R67. Its two survivors there are both in the prefix OR (``rtl/mac_drain.sv``, line 92), and both extra benches of the drain kill them.

In one sweep with eight simulator runs side by side (before the script, by a shell loop), one run's log ended in the bench's failure while its exit status was 0. Eight side-by-side runs of that same copy all exited 1, and the cause was not found; the check runs its simulations one at a time.

Whole sign-off of the commit
----------------------------

Commit a077817 was cloned into an empty folder inside the project's workspace, ``build/`` was made a link to an empty folder, and ``make signoff`` ran once, as for R67. CI's run of the same commit (``.ci/run`` in a fresh clone with an empty HOME) shared the machine for its first 32 minutes and passed 13 of 13 steps, the two new ones among them (``stuck-negation`` 111 s, ``stuck-negation-fails`` 33 s). The whole run took 2 hours 15 minutes (8,129 s of steps):

.. code-block:: text

   PASS tile-final (122 s)
   PASS tile-closed (1644 s)
   PASS tile-views (14 s)
   PASS engine-final (137 s)
   PASS engine-closed (5880 s)
   ...
   PASS handoff (10 s)
   PASS engine-bump-trial (0 s)
   21 passed, 0 failed

   SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mac_tile-1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mac_engine-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mac_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All four with the release bars, and each record check passed (17 of 17 items for the tile, 19 of 19 for the top). The RTL and the flow are release 2.0's, and every figure equals R67's: tile setup +157.7 ps at 937.5 ps and +53.5 ps at 833.3 ps, hold +8.4 ps; top +198.8 and +94.6 ps, hold +0.56 ps; flat +49.8 / +7.9 ps; insertion 425.0 ps and skew 39.6 ps flat; SLVT 0.6% and 7.2%; utilization 58.02%; widest channel 11.392 um; scan 2 and 17 chains; latency 9 cycles in 16 of 16 tile and mode pairs; power 11.1 / 12.5 mW a tile and 156.5 / 172.3 mW the top; IR drop 0.21% / 0.24% and 1.12% / 1.20%. The pictures are byte for byte those in ``doc/images``. At a release the sign-off command counts the design's own bench alone, so the mutant figures stay at 28 of 30 (tile and top) and 19 of 20 (tile control) and 20 of 20 (top control).
