Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Rows DR-1 to DR-12 are the faults that the first review showed, each fixed in the Nantwich-MAC engine specification and the Interface specification. Rows R2-1 to R2-3 are cases from a second reading of the plan that held for it, and R2-4 is a change of the plan that the layout forced. Their rules are now in the same two documents.

Rows E1-0 to E1-4 belong to ECO 1 (revision 2 of the register interface). E1-0 is the fault that the change removes. E1-1 to E1-4 are the faults that a review of the ECO's plan showed, working queue transitions, each reset alone and in mid-traffic, the first read after each reset, scan and equivalence through the plan with the requirements and the Interface specification in hand. Cases that the review worked without a fault are listed in run R51.

Rows G-1 to G-11 belong to release 2.0, the 1.2 GHz grade at 833.3 ps on one layout per level. G-1 to G-5 were found with the grade's plan. G-6 to G-11 are the faults that a review of that plan showed, recomputing its budgets at 833.3 ps from the sign-off databases of release 1.1. Cases that the review worked without a fault are listed in run R60. Rows V-1 and V-2 are findings of a review of release 1.1.

Rows S-1 to S-11 belong to release 2.1 and its spare cells. They are the findings of one review of the spare plan, as the specification first stated it, by a reviewer who had no part in it and read the specification and the plan. Rows R-1 to R-4 are the findings of a review of release 2.0.

Rows E-1 to E-9 belong to release 2.2, revision 3 made on release 2.1's routed top in metal alone. E-1 to E-3 were found by a review of the change's plan as the architecture first stated it. E-4 to E-9 are the findings of a second review, by a reviewer who had no part in the change and read the specification, the Interface specification, the integration notes and the change's plan at gate level. Cases that the second review worked without a fault are listed in run R71. Row F-1 is a finding of a review of release 2.1.

Rows P-1 to P-5 belong to release 3.0, the power recovery of revision 3. They are the faults that a review of the plan showed, worked against the power breakdown of a rebuild of release 2.2 and the kit's SRAM and clock gate views, each fixed in the plan before design work. Rows R3-1 to R3-5 are the findings of a review of the change itself (RTL and flow) by a reviewer who had no part in it and read the specification, the Interface specification and the change's plan. Rows H-1 to H-3 are findings of a review of release 2.2.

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
   * - G-1. The tile's outline is fixed anew at 58% of 2.0's synthesized area, and the engine's die followed the tile's size, so a tile grown by the new adders moves the engine's outline, which must stay 429.408 x 211.68 um. The utilization check allowed a whole point.
     - high
     - The engine's die is fixed at release 1.1's figures. The tile channels take what the tiles leave of the width, and the floorplan fails when they would be narrower than 9.5 um, the width that an 81.0 um tile leaves, the tallest the height holds. The utilization check allows half a point. The synthesized area is reported at each synthesis.
     - ``make engine-floorplan-limits`` (a tile of 81.0 um must pass the engine's floorplan, one of 81.1 um must fail it) and ``make check-utilization`` with its bad input (R61, R62, and the release run R67)
   * - G-2. ``wgt_tready`` read +74.0 ps flat at 937.5 ps on release 1.1, so -30.2 ps at 833.3 ps, though sign-off with the tile's abstracts read +105.6 ps.
     - medium
     - The flat check times the port budgets at the grade's period on every routed pair of layouts.
     - ``make check-flat-timing`` (R60; at 833.3 ps on the release layouts, R67: +49.8 ps setup at the worst of all endpoints, the output ports with their budgets among them, so ``wgt_tready`` has at least that)
   * - G-3. With a 937.5 ps crossing bound, a reset of a full queue (11, 10, 00) with one bit 900 ps late and the other 50 ps lets a read at 833.3 ps return 1.
     - medium
     - The constraints take the crossing bounds from the grade's period, and the crossing check's late model takes the same period.
     - Sign-off timing of the bounds in ``mac_engine-1200``, and the crossing check at 833.3 ps (R60)
   * - G-4. Nothing locked holds the latency at 9 cycles: a register added toward the far tiles gives 10, within the locked "at most 11".
     - medium
     - A goal of exactly 9 cycles in all four configurations. The gate-level latency check counts cycles in a zero-delay run, so it is the same at both grades.
     - The goals ``bench_latency_cycles`` and ``make check-latency-gates`` (R62; R67, 16 of 16 tile and mode pairs at 9 cycles)
   * - G-5. Releases 1.0 and 1.1 rebuilt beside the new lock fail its check.
     - medium
     - A release is rebuilt from its commit in a clean clone, where the lock check is not applicable.
     - The README's rebuild instructions, followed by R65 (release 1.1 from d760846) and R66 (release 1.0 from 568c5d5), both SIGNOFF PASS with their own records
   * - G-6. A register for the tiles' flag events near the tiles would hold a stale event of a pass cut by a one-cycle ``rst_n`` one cycle past the two-cycle mask, and set ``FLAGS.NAN_INPUT`` after the reset.
     - medium
     - No such register is added: the flag paths meet 833.3 ps with +182 ps or more (tile 7's ``nan_input``, +207 ps). A register added later must take the mask before it.
     - The top's sign-off at 833.3 ps (R60)
   * - G-7. The plan held ``scan_en`` low in function mode and high in shift mode, so its tree was timed in no sign-off mode at either level (in release 1.1 only the tile's function mode timed it, at -57.5 ps for 833.3 ps).
     - medium
     - The shift mode leaves ``scan_en`` free at both levels and times its tree to settle within 3.75 ns of a change (input delay 6.25 ns of the 10 ns test period, at least 1 ns after an edge), which the integration notes state and the scan check enforces.
     - Sign-off's shift mode at both levels (R60, R62)
   * - G-8. The bench runs the workload at 937.5 ps, and sign-off takes power and IR drop from it only if the clock runs at the SDC's period within 1%, so the grade's power and drop at 1.2 GHz were never computed.
     - medium
     - The grade's configurations read a copy of each level's design file whose every bench run has ``+period_ns=0.8333``, the workload among them.
     - The power and IR checks of ``mac_tile-1200`` and ``mac_engine-1200`` (R62)
   * - G-9. The tile's 550 ps boundary budget was not what the top used: in release 1.1 the top took 655.5 ps on the feeder to tile 3's weights and 672.9 ps on tile 7's NaN event, so a tile within its own budget could fail the top at 833.3 ps.
     - medium
     - The budgets are measured on the routed top at 833.3 ps (at most 554 ps into a tile and 480 ps out of one) and set to 600 and 520 ps at both grades, since the top's wires do not scale with the period (specification, section Tile boundary budgets).
     - The tile's sign-off with the new budgets, the top's sign-off on the tile's views, and the flat check (R60, R62)
   * - G-10. The plan's base of 3,395.7 um2 was not 1.1's cell area (3,374.2 um2), and with 1.1's fixed channel the engine's die held only to +0.21% of tile area, while the plan allowed 1.3%. Row snapping already took 0.37 of the half point.
     - medium
     - As G-1, with the channels derived from the fixed die, and the tile's outline sized so that the area of its rows, not the nominal square, gives 58%.
     - The engine floorplan, ``make check-utilization`` and ``make check-channels`` (R61)
   * - G-11. The locked bound on ``set_max_delay`` is 0.9375 ns, so a mode of the grade's configuration that lost the grade's period would pass with a 937.5 ps crossing bound.
     - low
     - A goal of ``max_delays_ns`` at most 0.8333 in ``mac_engine-1200``.
     - The goal in ``mac_engine-1200`` (R62)
   * - V-1. The views check passed ``--blocked`` with an empty list without judging anything.
     - low
     - The option needs at least one layer, and a call without one fails.
     - ``make engine-views-check-fails`` (case ``views_nothing_blocked``)
   * - V-2. The specification and the grid scripts' comments put the 16 um bump pads on M9, where the straps of the two rails alternate every 2.5 um, so such a pad would short VDD to VSS.
     - low
     - The specification, the grid script and the supply sources say what the integration notes say: pads on the Pad layer, with V9 cuts to their own rail's straps alone.
     - ``make engine-bump-trial``
   * - S-1. The spare flops hang on the ungated clock, while 3,640 of the tile's 3,859 flops sit behind clock gates. A new state bit that holds while its stage's gate is closed and clears on reset needs the mux, two inverters (SDFH has only QN) and the AO21, which left no inverter of the two for the fix itself. The spare flops are also the tree's latest sinks (``spare_core_21_flop_0`` at 109.8 ps at FF against 86.0 ps for the earliest lane flop).
     - high
     - Four inverters in each cluster. The specification and the integration notes give both ways to use a spare flop (enable as a mux of D and Q, or CLK moved to a leaf of the gated tree, which is also metal alone), and that SI, SE and the link from QN to the next SI stay.
     - The floorplan check's count of four inverters per cluster (R69). No trial change in metal was run (see R69).
   * - S-2. The hold delay was a BUFx2 of about 12 ps at FF, and one cluster gave about 27 ps with its BUFx4, where an SRAM input needs about 50 ps of hold. The stated reason (the flow bars the xp cells) holds for synthesis and repair, not for a cell that a script places.
     - high
     - The hold delay is HB4xp67, about 35 ps at FF, placed by the spare script. The routed layouts reach its pins.
     - Both levels routed without violations and signed off with 25 and 20 HB4xp67 spares (R69)
   * - S-3. No cluster held a constant 1, which an OA21 used as an OR, an XOR used as an inverter or a forced enable needs.
     - medium
     - Each cluster's flops have D on a TIEHIx1, whose net gives the constant 1.
     - The floorplan check requires a flop's D on a TIEHI cell and every gate input on a TIELO cell, and fails on the tile without its first tie-low cell (``make check-floorplan-spares-broken``, case ``spares_tie``)
   * - S-4. The dont_touch flags refuse every connection to a spare's pins (ODB-0369, ODB-0370, and ODB-0372 on the tie nets), and the stock ECO round's filler removal, detailed placement and fill would change the base layers. The plan gave no procedure.
     - medium
     - The integration notes give the procedure: clear dont_touch on the used cells and tie nets alone, no placement, repair, filler or fill step, incremental routing of the changed nets. The spare list reports every cell's flag and fails when a spare gate, tie or tie net has lost it.
     - ``make spare-lists`` and ``make spare-list-fails`` (a tile whose spare NAND lost its flag)
   * - S-5. The amount came from the reach alone: no count of expected changes appeared, the SRAM column with 1,129 of the top's 1,824 flops had 3 clusters and the register file 4, and the text cited a run that did not exist.
     - medium
     - A table of the changes expected in each region with the clusters they need; the top's script places those first, for each region and clock (``SPARE_MINIMUM``), then adds clusters for the reach. The count per region is recorded in R69.
     - ``make check-floorplan`` reports the clusters per region and clock (R69)
   * - S-6. With one flop per cluster, the second spare flop of the same clock was up to 77.7 um away in the register file (71.3 um on ``pclk``), so a two-bit synchronizer stage could not be built in one place.
     - medium
     - A second scan flop in the clusters of the command queue, the register file and the reset synchronizers, and two ``pclk`` clusters in the register file.
     - The floorplan check's count of two flops per cluster in those regions (R69)
   * - S-7. The integration notes had no section on the spare cells.
     - medium
     - Section Spare cells of the integration notes: the lists, their columns and the procedure of S-1 and S-4.
     - The integration notes (release 2.1)
   * - S-8. The text put the tiles' reset register in the spine, while the script put it among the reset synchronizers, and the feeders' flops east of the column counted as spine, while the requirements put the feeders in the column. The ``presetn`` synchronizer had no ``pclk`` cluster in its region.
     - low
     - Regions by module for the column (the load FIFOs and feeders), the command queue, the register file and the reset synchronizers, the tiles' reset register with the latter, and one ``pclk`` cluster for the reset synchronizers. The specification's text and the check follow the script.
     - ``make check-floorplan`` (R69)
   * - S-9. The largest spare buffer was a BUFx4, which gives about 100 ps and 180 ps of slew into 60 fF at SS, where the spine's nets of 100 um and more run on BUFx12 and BUFx16f.
     - low
     - A BUFx12 in each cluster of the spine and the result port.
     - The floorplan check's count of the BUFx12 in those regions (R69)
   * - S-10. The spare flops change the lengths of every chain from release 2.0, and the plan did not say so.
     - low
     - The specification and the integration notes give the new lengths and what a change in metal must keep of a spare flop's scan connections.
     - ``make check-scan-shift-tile`` and ``make check-scan-shift-top`` on the routed layouts (R69)
   * - S-11. The floorplan check asked for one tie per cluster, did not check a tie's load, and could not see dont_touch in a DEF.
     - low
     - The check requires the tie kind of every input and at most 15 inputs on a tie; dont_touch is checked from the routed database by the spare list (S-4).
     - ``make check-floorplan-spares-broken`` and ``make spare-list-fails``
   * - R-1. The README and R63 said that the top's static drop leaves the tiles' current out, but the top's IR run gives each tile the power of its own run at one terminal per rail, at the tile's centre.
     - medium
     - The README, R63 (in a note) and the integration notes corrected, and the hierarchical figure per rail, the top's drop at each tile's terminal plus that tile's worst drop, measured by ``make ir-hierarchy``, which fails when a report, a rail or a tile is missing or a line cannot be read.
     - ``make ir-hierarchy`` and ``make ir-hierarchy-fails`` (R68: 1.28% on VSS at tile 4; R69)
   * - R-2. The top's hold slack at FF was +0.56 ps, on ``scan_in[8]`` straight into tile 4's chain, resting on the tile's Liberty hold time to the last picosecond.
     - low
     - A delay cell beside each tile's ``scan_in`` pin, placed by the stitch and kept from the repair, so that no path ends below +5 ps at FF in either level.
     - The top's sign-off at FF (R69)
   * - R-3. CI took 24 minutes against the aim of 20.
     - low
     - CI runs its steps in three lanes side by side at pinned thread counts, ``ci-engine`` after ``ci-tile``.
     - ``make ci`` (15 min 25 s on a loaded machine)
   * - R-4. ``scripts/stuck_negation.py`` opened with a ten-line header.
     - low
     - The header is gone, and the comments stand at the code they explain.
     - The file
   * - E-1. The constraints pick the first synchronizer stages by ``*u_flags_sync*stage1*`` and the clear mask by ``*u_regs*clear_mask*``, and the design file lists ``u_regs.flags`` and ``u_regs.clear_mask``, but the spare flops used keep their names (``spare_registers_N_flop_K``), since the frozen clock tree keys sinks by instance. The flag into stage 1 would be timed as a synchronous path (about -460 ps at 833.3 ps) and mask bit 6 into the flag for hold (about -90 ps at FF), and the crossing check would find two unlisted crossings.
     - high
     - The ECO's own constraints (``eco/constraints.patch``) name ``spare_registers_12_flop_0`` among the first stages and ``spare_registers_11_flop_0`` among the clear-mask cells, with the same reasons, and its design file adds a synchronizer crossing from the flag's spare and a qualified one from the mask's. Stage 1 is not the last flop of chain 16.
     - The ECO configurations' slack, constrained, exceptions and crossings checks in both modes (R71, R72)
   * - E-2. ``apb_pwdata[6]`` is listed as an allowed unread input, so the structure check would fail on an allowance that matches nothing, and an included file cannot be overridden. The port would also meet logic without a buffer, while no cell may be added.
     - medium
     - The ECO configurations use their own design file without that entry, and cluster 11's BUFx4, about 10 um from the pin, is the port's input buffer. The integration notes give the unused write data as bits 31:7.
     - The ECO configurations' structure and electrical checks (R71, R72); the views check with ``apb_pwdata[31:7]`` unread
   * - E-3. A spine flop as an extra stage on the pass-end event would set the flag at e+2 instead of e+1, so a clear completed at e+2 would leave the flag set in the netlist and clear in the RTL, and the stage register would have no match.
     - medium
     - The set path is one cycle, as in the RTL: ``res_tlast``'s QN through cluster 5's BUFx12, a NOR2 with ``valid_q``'s QN in cluster 6, cluster 6's BUFx12, about 230 um west to cluster 9.
     - The equivalence with revision 3's RTL (``make eco2-equivalence``) and setup of that path at SS in both grades (R71, R72)
   * - E-4. The used gates lose dont_touch, and the spare list failed on any spare gate without it, so ``make spare-lists`` and the hand-off would fail on the ECO'd database. The integration notes said the list shows which cells were used, while the list had no such column.
     - medium
     - The spare list marks a spare as used once an input other than its clock and scan pins has left its tie, and fails on a lost dont_touch among the unused spares alone. The ECO sets dont_touch on the tie nets again after routing.
     - ``make spare-lists`` on the ECO'd top (18 used) and ``make spare-list-fails``
   * - E-5. The claim that only the changed nets are routed again rested on nothing: the detailed router can move neighbours and clock trunks, and with +8.9 ps of hold at FF in release 2.1 a moved clock route could break hold anywhere.
     - medium
     - ``scripts/def_compare.py`` compares the ECO'd DEF with release 2.1's net by net and layer by layer, lists every net whose wiring changed and fails on a changed cell, pin, supply shape or held layer. Every mode and corner is timed again by sign-off.
     - ``make eco2-wiring`` and ``make eco2-wiring-fails`` (R71: 44 nets whose pins changed and one neighbour, no clock net); the ECO configurations' slack and clocks checks
   * - E-6. The plan's verification left out timing at both grades and modes, slew and load on the two long nets, DRC and LVS of the new GDS, the crossing, structure and views checks, and the new short paths from ``apb_pwrite`` into ``prdata[0]`` and ``prdata[6]`` and from ``apb_pstrb[0]`` into the mask, estimated at about +15 ps of hold.
     - medium
     - Whole sign-off runs of both ECO configurations on the re-streamed GDS, and the new endpoints' setup and hold reported by the ECO stage. The HB4xp67 cells of clusters 10, 11 and 12 stay in reserve for hold.
     - ``make eco2-signoff`` (R72); the ECO stage's endpoint report (R71: +20.5 ps and +24.4 ps at FF into ``prdata[0]`` and ``prdata[6]``)
   * - E-7. Release 2.1's bench checks ``ID`` version 2 and 6-bit ``FLAGS``, so it fails on revision 3 once a pass completes, the reference model has no ``PASS_DONE``, and the crossing bench checks ``ID`` against its revision argument.
     - low
     - Patches of the bench, the model and the crossing bench in ``eco/``, applied to the copy, with a directed run ``test=pass_done``.
     - ``make eco2-bench``, ``make eco2-bench-fails``, ``make eco2-model-test`` and ``make eco2-crossing-check``
   * - E-8. The Interface specification, the integration notes and the views check's unread list still described revision 2, and pattern generation that masks first stages by name would miss ``spare_registers_12_flop_0``.
     - low
     - The documents give revision 3, the views check takes ``apb_pwdata[31:7]`` as unread for the ECO'd top, and the integration notes name the spare first stage for pattern generation.
     - ``make engine-views-check`` on the ECO'd top; the documents
   * - E-9. The plan gave no register map for the equivalence check, while two of the four flops hold the complement under a spare's name.
     - low
     - ``eco/registers.map`` gives each flop's register and polarity, and the proof takes the renamed copy as its middle step.
     - ``make eco2-equivalence`` (both steps equivalent) and ``make eco2-equivalence-fails``
   * - F-1. CI placed the top at four threads and the release at eight, so CI's floorplan check and early sign-off judged a placement that was not the released one (21 spare clusters against 20).
     - low
     - CI places both levels at the release flow's pinned 8 threads, and its lanes are fitted to the machine's 15 cores around them.
     - ``make ci``
   * - P-1. Sign-off's engine power takes each tile's power from the tile's own run, which is the busy workload, so an idle figure measured that way counts 100.9 mW of busy tiles, and half of release 2.2's figure would lie below the tiles alone.
     - high
     - The idle figure comes from an idle run of its own on both layouts (``tests/power``), in which the engine takes each tile's power from the tile's own idle run and the SRAMs count by their views alone.
     - ``make idle-power`` on both layouts (R73, R74)
   * - P-2. A clock gate on a load FIFO entry enabled by an accepted beat keeps beat 0 in entry 0 while the FIFO is full and pops, and one enabled by ``tvalid`` moves the port's path from a register's D to a gate's enable, about 90 ps earlier, near -10 ps at 833.3 ps.
     - high
     - FIFO entries may be gated only by registered state (a pop or the first free slot), never by a port's ``tvalid``. In release 3.0 they keep their enable muxes (R3-1).
     - ``test=buffers`` and the workload on RTL and netlists; the load ports' budgets at both grades
   * - P-3. A gated valid bit or step tag holds its last 1: after the last step of a K = 256 pass every tile would add the held word again and the result port would send beats with no command.
     - medium
     - Only operand fields are gated. Valid bits and tags stay on the free clock.
     - The locked bench on RTL and netlists; equivalence of the routed netlists with the RTL
   * - P-4. The standard ICGx2 at an SRAM's 25 fF clock pin gives about 96 to 107 ps of transition at TT against 60 ps, and about 88 ps of delay at SS that the plan could not balance.
     - medium
     - Each SRAM wrapper's gate is an ICGx5 that drives the macro's pin alone. The top's clock scripts join the gate's clock pin to the net that drives the leaf buffer of the SRAM's nearest flop, so the SRAM pin is clocked with the flops it talks to.
     - Sign-off's electrical and clocks checks; the top's clock group report (SRAM pins 411.9 to 430.2 ps against a 399.8 ps mean of the west flops, R74); the flat insertion and skew check
   * - P-5. A tile tree grown toward the 100 ps skew limit would break the port-register bound (41.7 ps at 833.3 ps) and the lane's hold from ``aligned`` into the addend (+8.4 ps in R67).
     - medium
     - The tile tree keeps its 30 ps skew bound. The power work is in buffer sizes below a BUFx12 root and in sizing the logic down.
     - Sign-off's port-register and hold checks at both grades
   * - R3-1. The top's tree builder takes a list of nets and builds nothing behind a gate that the list leaves out, so the feeder's gate (240 flops) and each FIFO entry's gate (123 or 139 flops) would drive their flops directly, far beyond an ICGx2's slew.
     - high
     - The gated nets were added to the list. The gated flops then landed 241 ps after the tiles' clock pins (562 ps of insertion), because each gate stood at a leaf of the west tree with a tree of its own below it. The feeder's operands and the FIFO entries keep their enable muxes in release 3.0, and only the SRAM gates, which drive one pin each, stay at the top.
     - The top's clock report (R74); sign-off's clocks and electrical checks
   * - R3-2. With the gate inside each SRAM wrapper the SRAM clock pins are no longer on ``clk``, so the top's clock scripts found no SRAM pin, filed the gates as flops and skipped every SRAM without an error.
     - medium
     - ``clock_trunk.tcl`` finds the SRAM gates by the block pin on their output and leaves their clock pins open, and ``post_cts.tcl`` joins each to the parent net of the nearest ungated leaf, taking no flop behind a clock gate as a neighbour, and fails unless all ten are joined.
     - The top's clock stage log ("10 SRAM clock gates") and clock group report
   * - R3-3. The power recovery step sized nothing: the paths from the tile's ``step_valid`` port into the operand gates' enables stood at about 16 ps on global routes, and the repair keeps no change unless every path ends above its margin.
     - low
     - The recovery runs in a session of its own after global routing with a 5 ps margin, followed by a repair on propagated clocks (``flow/common/power_recovery.tcl``); 7,278 cells of the tile were resized.
     - The recovery report of each level (R74); sign-off's power at both grades
   * - R3-4. The Interface specification said that ``scan_en`` is the test enable of every clock gate, while the SRAM gates tie it to 0, and the specification listed only the lane and drain gates.
     - low
     - Both documents list every gate, its enable and its test enable, and what it does in reset, shift and capture.
     - The documents
   * - R3-5. No run tells the tile's operand gates from gates that are always open, because the operands only change in the cycle after a valid step, except after a reset that cuts a pass.
     - low
     - An assertion in ``mac_tile`` holds ``act_in`` and ``wgt_in`` stable unless ``step_valid`` was high. The sign-off command simulates mutants without assertions, so the mutant rests on its prover.
     - ``test=reset_engine`` with the assertion; sign-off's mutant check
   * - H-1. ``make signoff`` needed pytest and neither installed nor checked it, so a release run on a machine without it stopped at the model's tests.
     - low
     - ``make signoff`` first runs ``release-tools``, which installs pytest as CI does and checks every command that the steps use.
     - ``make release-tools``
   * - H-2. ECO 2 changed thirteen masks, and no route held below M6 was tried.
     - low
     - The integration notes' procedure for a change in metal alone asks for a mask budget in the change's plan and a layer-limited route first.
     - The next metal-only change's wiring compare
   * - H-3. The gate-level crossing check forced the status synchronizers' first stages alone, not ``PASS_DONE``'s.
     - low
     - With revision 3 in the RTL the check also finds ``u_regs.flags[6]`` and its first stage by name, forces that stage late as it does the others, and refuses a netlist in which the stage has another name.
     - ``make crossing-check-gates`` (224 late samples of ``PASS_DONE``'s first stage, R74) and ``make crossing-check-gates-pass-done-fails``
