R50: the QUEUE_COUNT crossing, failing on release 1.0
=====================================================

``STATUS.QUEUE_COUNT`` of release 1.0 is a binary count whose two bits cross into ``pclk`` each through its own two-flop synchronizer. From 1 to 2 or back both bits flip, so a first stage that resolves one bit late makes a read return 3, which the queue never holds, or 0 for a queue that held 1 or 2 on both sides of the sample. A logic simulation never shows this, because both first stages take the new value at the same edge.

The crossing check (``tests/crossing``, ``make crossing-check`` and ``make crossing-check-fails``) puts a model of the synchronizer wrapper in place of ``rtl/mac_sync.sv``, used only by this check. At each ``pclk`` edge a bit whose input changed within the last ``clk`` period takes its old value with a probability of one half, which is a first stage that resolves late and passes the change on one ``pclk`` cycle later. The bench loads every operand bank once, pushes short passes at random gaps so that the queue steps between 0, 1 and 2 every few cycles, now and then pulses ``rst_n`` for one to three cycles while the queue is full and pushes in the first cycles after it, and reads ``STATUS`` back to back over APB, 4,000 reads in all. A read that completes at ``pclk`` edge n was sampled by the first stage at edge n-3, and must return the count that the synchronizer's input held just before or just after the last ``clk`` edge ahead of that sample. The run also fails with fewer than 50 reads across a step between 1 and 2, fewer than 20 resets of a full queue, or no late sample.

At gate level (``make crossing-check-gates`` and ``crossing-check-gates-fails``) the routed netlist of the top runs with the routed tile in its eight places and the kit's cell models. It has no synchronizer module, so the bench forces the output of each first-stage flop of the status synchronizer to its old value for one ``pclk`` cycle at random instead.

Results on commit 2c61209, seed 1:

.. code-block:: text

   release 1.0, RTL
   FAIL crossing: QUEUE_COUNT read 3, allowed 2 or 1, read at pclk cycle 91 (453.800 ns), sampled at cycle 88
   crossing: 4000 reads, 257 failed

   release 1.0, routed netlist
   FAIL crossing: QUEUE_COUNT read 3, allowed 1 or 2, read at pclk cycle 53 (263.800 ns), sampled at cycle 50
   crossing: 4000 reads, 207 failed

   revision 2, RTL
   crossing: revision 2, 487 reads across a 1<->2 step, 160 across a 0<->1 step, 670 late first-stage samples
   crossing: 275 resets, 237 of a full queue, 27 reads across a 2->0 step
   crossing: 4000 reads, 0 failed

   revision 2, routed netlist after ECO 1 (R51)
   crossing: revision 2, 453 reads across a 1<->2 step, 170 across a 0<->1 step, 724 late first-stage samples
   crossing: 306 resets, 267 of a full queue, 21 reads across a 2->0 step
   crossing: 4000 reads, 0 failed

Seeds 2 to 9 at RTL gave the same picture, with no failed read on revision 2 and between 235 and 285 of 4,000 on release 1.0. A copy of revision 2 whose status register takes the valid bits as they are, without stepping a reset of a full queue one bit at a time, failed the check with ``QUEUE_COUNT read 1, allowed 2 or 0`` on every seed, which is fault E1-1 of the design review. The stimulus therefore reaches both faults.

Limits of the check:

* Both clocks run at their nominal periods, so ``pclk`` edges meet ``clk`` edges at only three offsets. Lateness is injected, not physical metastability, and the gate-level run has no delays.
* At RTL the late model stands for every synchronizer, the reset synchronizers included, so a one-cycle ``rst_n`` pulse can be missed or stretched there. At gate level only the twelve first stages of the status synchronizer are forced.
* Only about 20 to 30 reads per run fall across a reset of a full queue. The bench's own check that the synchronizer's input code changes by one bit at most per ``clk`` cycle covers the rest of that case on revision 2.
