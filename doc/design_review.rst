Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Rows DR-1 to DR-12 are the faults that the first review showed, each fixed in the Nantwich-MAC engine specification and the Interface specification. Rows R2-1 to R2-3 are cases from a second reading of the plan that held for it, and R2-4 is a change of the plan that the layout forced. Their rules are now in the same two documents.

Rows E1-0 to E1-4 belong to ECO 1 (revision 2 of the register interface). E1-0 is the fault that the change removes. E1-1 to E1-4 are the faults that a review of the ECO's plan showed, working queue transitions, each reset alone and in mid-traffic, the first read after each reset, scan and equivalence through the plan with the requirements and the Interface specification in hand. Cases that the review worked without a fault are listed in run R51.

The last column names the bench run (``test=NAME``) or flow run that must cover the case. It records coverage, not a result. Results are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Case
     - Severity
     - Fix
     - Covered by
   * - DR-1. At L = 6, a pass of K = 1 after K = 256 ends one cycle after it, so its shadow copy overwrites lanes 1 to 5 of the previous pass before they drain.
     - high
     - A pass with K < L is preceded by L - K idle steps, so the last steps of two passes are at least L cycles apart.
     - ``test=short_passes``
   * - DR-2. An FP16 pass with an infinity input drains 0x7E00, but the next pass chained without ``CLEAR`` drains a finite value although its sum includes the infinity.
     - medium
     - The NaN flag belongs to the accumulator, clears only with it and is copied into the shadow register.
     - ``test=chaining``
   * - DR-3. A pass accepted while its bank still holds old data reads that data, and the result depends on whether the command or the new burst arrives first.
     - medium
     - Banks are empty or loaded. A burst fills only an empty bank, and the command's release bits empty a bank after its last reader.
     - ``test=buffers``
   * - DR-4. A one-beat burst both sets the loaded flag (``TLAST``) and clears it (first beat), so a K = 1 pass can wait for good.
     - medium
     - The first beat clears nothing. Only the ``TLAST`` beat makes an empty bank loaded.
     - ``test=buffers``
   * - DR-5. The kit's SRAM model ORs a write into the old word, so reloading 2.0 over 1.0 reads infinity in simulation.
     - medium
     - The project's own SRAM simulation models, named in the sign-off configuration.
     - ``test=buffers``
   * - DR-6. The lane clock gates stay closed during ``rst_n``, so an idle lane keeps its accumulator and the next pass without ``CLEAR`` adds to it. At power-up the accumulators keep random state.
     - high
     - Each lane gate is enabled by stage valid OR the synchronized reset.
     - ``test=reset_engine``, and gate-level runs from random starts in sign-off
   * - DR-7. A burst cut by ``rst_n`` and resumed after it is written from word 0, and a result packet cut by it never gets ``res_tlast``.
     - high
     - A burst cut by the reset is lost and the stream sources restart with whole bursts. ``res_tuser`` marks beat 0, so the writeback buffer can drop a cut packet.
     - ``test=reset_engine``
   * - DR-8. ``presetn`` alone resets a toggle-based flag clear and clears a set ``clk``-domain flag, and the first read after it returns a synchronizer's reset value.
     - medium
     - Four-phase request and acknowledge acting only on the request's rising edge. The ``pclk`` synchronizers are not reset by ``presetn``.
     - ``test=reset_apb``
   * - DR-9. The head pass waits for weight bank 1 while the weight port offers a burst into loaded bank 0 first, so the engine hangs.
     - medium
     - The Interface specification requires bursts in the order of the passes that first read them, and ``STATUS`` shows which bank the head pass waits for.
     - ``test=errors``, and the watchdog of every run
   * - DR-10. A clock split of 380 ps trunk and 180 ps tile tree reaches 588 ps with derate against 595 ps, and a realistic tile tree with gates breaks it.
     - high
     - A larger share for the tile tree (Nantwich-MAC engine specification, section Clock tree), with SRAM and top-flop trees matched to the tile trees.
     - The flat insertion and skew check of the routed netlists (``make check-clock-insertion``)
   * - DR-11. The stage budget assumed 60 ps clock-to-output, but SDFHx1 at SS gives 73 to 90 ps at real loads.
     - medium
     - About 730 ps of logic per stage in the budget table.
     - Placed timing at SS, recorded in ``runs/``
   * - DR-12. About 330 load and command pins share the west edge, and the activation SRAMs behind them block M1 to M4.
     - medium
     - West-edge pins in front of the SRAMs go on M6.
     - ``scripts/check_floorplan.py``, and global routing without overflow at the west edge
   * - R2-1. The top is signed off with the tiles as abstracts, whose LEF and timing views carry no current, so the top's IR drop would miss the tiles' load.
     - high
     - The top's IR analysis loads each tile instance with the power of the tile's own workload run, which is the sign-off default for a hardened block. A top run without the tile's passing run fails the levels check, so the tiles cannot drop out unseen.
     - The top's sign-off power and IR checks (R22: the top's power rose from 67.6 to 156.4 mW once the tile's run existed, eight tiles at 11.1 mW)
   * - R2-2. A second sticky-flag clear written while the first handshake is still active is lost.
     - medium
     - A ``FLAGS`` write holds ``apb_pready`` low until the four-phase handshake has returned to idle, so back-to-back clears each run their own handshake (Interface specification, section FLAGS).
     - ``test=apb`` (back-to-back clears 10 ns apart)
   * - R2-3. A port could complete a transfer while the logic behind it is in reset, and APB had no rule for this.
     - medium
     - The ports follow each domain's synchronized reset. ``cmd_ready``, ``act_tready``, ``wgt_tready``, ``res_tvalid`` and ``apb_pready`` are gated combinationally with it, and the reset acts two edges after the pin (Interface specification, section Clocks and resets).
     - ``test=reset_engine``, ``test=reset_apb``
   * - R2-4. The plan stitched each chain through the top's own flops ahead of its tile. The tile's ``scan_in`` pins are then driven by top flops, while the RTL drives them from the engine's ``scan_in`` ports. Sign-off's equivalence compares the tiles' input pins, and its list of inserted scan logic can name the top's ports and cells but not a macro's pins, so that chain order fails equivalence.
     - medium
     - Each chain now runs from the engine's ``scan_in`` port through its tile's segment, and the top's own ``clk`` flops follow the tile's ``scan_out`` (Nantwich-MAC engine specification, section Scan). Test patterns must follow the new order.
     - The scan shift simulation through all 17 chains of the routed netlists (``make check-scan-shift-top``) and sign-off's equivalence of the routed top (R23, R24)
   * - E1-0. ``STATUS.QUEUE_COUNT`` crosses into ``pclk`` as a binary count, each bit through its own synchronizer. From 1 to 2 or back both bits flip, so a read whose first stage resolves one bit late returns 3, or 0 for a queue that held 1 or 2 on both sides of the sample (release 1.0: 346 of 4,000 reads, first ``QUEUE_COUNT read 3, allowed 2 or 1``).
     - medium
     - ECO 1: the ``clk`` side sends the queue's valid bits, in which one bit changes per step, and the ``pclk`` side decodes them after the second flop; ``ID`` reads version 2 (Interface specification, sections Revisions and STATUS).
     - The crossing check, which fails on release 1.0 and passes on revision 2 at RTL and on the ECO'd routed netlist (R50, R51)
   * - E1-1. In the plan's revision 2, a reset of the ``clk`` domain empties a full queue in one cycle, so both valid bits fall at once (11 to 00). With a late first stage a read returned 1, which the queue never held, in 25 of 400 one-cycle resets.
     - medium
     - The status register steps the code one bit per cycle, from 11 through 10 (read as 2) to 00, and takes any other jump of two bits in two steps. An assertion checks that the code changes by one bit at most per ``clk`` cycle. The Interface specification states that reads can lag the queue by one more cycle in the two cycles after such a reset.
     - The crossing check with short ``rst_n`` pulses while the queue is full and pushes in the first cycle after them (R50, R51)
   * - E1-2. The plan's assertion that at most one valid bit changes per cycle fires on every legal one-cycle reset of a full queue, since the reset is already released when the check samples.
     - low
     - The assertion skips the cycle after a reset.
     - The crossing check's resets at RTL (R50)
   * - E1-3. The plan described the old input of ``status_q[2]`` with the wrong polarity of ``queue_valid[1]``.
     - low
     - Plan corrected. The ECO script finds the registers, their buffers and the inverters by query and does not rely on the old gates' function.
     - The ECO script's log and the equivalence of the ECO'd netlist with revision 2 (R51)
   * - E1-4. Revision 2 and release 1.0 behave alike cycle by cycle at ``STATUS``, and differ only when a first stage resolves late, so no equivalence check can show that the status register and read decode were edited. An ECO'd netlist with only the ``ID`` edit left the proof undecided after 411 s rather than failing it.
     - low
     - The gate-level crossing check runs on the ECO'd routed netlist, with its first-stage flops forced late, and on the routed 1.0 netlist, where it must fail. Both are steps of ``make signoff``.
     - ``make crossing-check-gates`` and ``make crossing-check-gates-fails`` (R51, R52)
