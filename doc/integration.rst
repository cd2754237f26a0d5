Integration notes
=================

The Nantwich-MAC engine is delivered as one hardened macro, ``mac_engine``, of 429.408 x 211.680 um. The NPU holds four copies. Inside it, eight copies of the hardened tile ``mac_tile`` sit beside ten buffer SRAMs. The chip sees only the engine's ports, which are specified in the Interface specification, and the views listed under Hand-off views.

Every figure below names the run it comes from. Release 3.0 (section Release 3.0, power recovery) is in progress and not signed off. Release 2.2 is the delivered engine, and the sections after its own keep the figures of the releases that they name. The engine of release 1.1 was ECO 1 on the routed top of release 1.0, built and signed off in run R52, one ``make signoff`` from a clean checkout of commit d760846. The tile of R52 is that of release 1.0 (R40) rebuilt. ECO 1 touches neither the tile, the pins, the clock tree nor the grid, so figures of those measured on release 1.0 in R40 still hold, and R52's checks found them unchanged where a check covers them. Figures marked flat were measured across the hierarchy, with the top's routed netlist, the tile's routed netlist in its eight places and each level's SPEF (``make integration-figures``). Times are at SS (0.63 V, 100 C) or FF, with the constraints' 5% OCV derate unless a row says otherwise.

Revision 2 (release 1.1)
------------------------

Release 1.1 is ECO 1 on the routed top of release 1.0. It changes how ``STATUS.QUEUE_COUNT`` crosses into ``pclk`` and the version field of ``ID`` (Interface specification, section Revisions). The tile, the pins, the outline, the clock tree and the placement of every other cell are those of release 1.0.

For software:

* ``ID`` reads 0x4D43_0702. Software that must tell the revisions apart reads bits 7:0.
* ``QUEUE_COUNT`` never reads 3, and never reads 0 for a queue that held 1 or 2 on both sides of the sample, so ``2 - QUEUE_COUNT`` free slots is never negative. Right after a reset of the ``clk`` domain that empties a full queue, the field can read 2 for one cycle after the queue has emptied, and then 0 for one cycle after a first command has arrived.
* Nothing else changes at the ports or in the registers.

For integration:

* The GDS, netlist, SPEF and timing views are those of the ECO'd top (run R52). The ECO adds 19 cells beside the register file and the command queue, removes one gate that had lost its load, and routes 45 nets again. The pin shapes, the LEF's pin positions and the outline are unchanged, so a chip floorplan made for release 1.0 holds.
* The new cells are combinational and lie between existing flops, so the scan chains, their order and their lengths are unchanged, and no new flop needs scan. Test patterns made for release 1.0 shift the same way, but the values captured from the status register, the read data and the ID decode differ.
* The engine's LEF now leaves M9 open over the supply straps, where the bump pads land (see Abstract).

Release 2.0 and the 1.2 GHz grade
---------------------------------

Release 2.0 is revision 2 (``ID`` 0x4D43_0702) in two speed grades on one layout per level: ``clk`` at the specification's 937.5 ps, or at 833.3 ps (1.2 GHz, the LPDDR5X-9600 data rate divided by eight). Figures of release 2.0 in this section come from its release run (R67, commit da8acf5). The sections after it give release 1.1's figures, measured on its own layouts, wherever they are not restated here.

For software, nothing changes from release 1.1: the same registers, the same cycle behaviour at every port, and the same read-to-update latency of 9 cycles at both grades.

For integration:

* The engine's outline (429.408 x 211.68 um), its pins, their edges, layers and order, the clock pin at the northeast corner, the bump sites and the supply straps are those of release 1.1, so a chip floorplan made for it holds. The tile inside is new (79.328 um square, against 80.273 um) and the engine's own placement and routing are new, so GDS, netlists, SPEF and timing views must all be taken from release 2.0.
* The chip picks the grade by its clock. The hand-off has an SDC for each level, mode and grade (``mac_engine_833.3.sdc``, ``mac_engine_shift_833.3.sdc`` and the same for 937.5 and for the tile), each of which sets ``CLOCK_PERIOD_PS`` and reads the level's own constraints. The constraints at both grades differ only in the ``clk`` period and in the crossing bounds, which are one ``clk`` period of the grade. The port budgets stand in picoseconds at both grades, so at 833.3 ps the engine's own part of each port path is 104 ps shorter than at 937.5 ps.
* The Liberty views are the same for both grades, because their arcs do not depend on the period. The chip times the engine with the grade's clock.
* The scan enable must change at least 1 ns after a test clock edge and at least 3.75 ns before the next one (see Scan). In function mode it must be held low.
* Power rises with the clock. Sign-off's workload on the routed engine at 833.3 ps gives 172.3 mW at TT, with the tiles at 12.5 mW each, against 156.5 mW at 937.5 ps with the tiles at 11.1 mW, and the same double count of the SRAMs at both grades (see Supply). The static drop at 1.2 GHz is 1.20% (8.4 mV) in the top, against its 2.0% share, and 0.24% (1.7 mV) in the tile, against 1.0%. The top's analysis carries the tiles' 12.5 mW each, and its worst node lies at a weight SRAM of the west column, not at a tile. Added across the levels, the worst drop at a tile is 1.28% (8.9 mV on VSS at tile 4), against the specification's 3% (see Supply, R68).

.. list-table:: Release 2.0 at sign-off, R67
   :header-rows: 1

   * - Figure
     - Tile at 937.5 ps
     - Tile at 833.3 ps
     - Top at 833.3 ps
   * - Setup slack at SS
     - +157.7 ps
     - +53.5 ps
     - +94.6 ps
   * - Hold slack at FF
     - +8.4 ps
     - +8.4 ps
     - +0.6 ps
   * - Clock insertion of the level's own flops, mean
     - 165.2 ps
     - 165.2 ps
     - 377.8 ps
   * - Clock skew of the level's own flops
     - 10.5 ps
     - 10.5 ps
     - 16.4 ps
   * - Power at TT on the workload
     - 11.1 mW
     - 12.5 mW
     - 172.3 mW
   * - Static IR drop, worst rail
     - 0.21%
     - 0.24%
     - 1.20%

Release 3.0, power recovery
---------------------------

Release 3.0 is revision 3 as ordinary RTL, laid out again in new base layers with clock gates on the SRAMs and the tiles' operand registers, smaller clock buffers in the tile and logic sized down after routing (specification, section Scan and clock gating). For software nothing changes from release 2.2: the ports, registers, ``ID`` (0x4D43_0703) and the latency of 9 cycles are the same. For integration:

* The SRAM clock gates have their test enable tied low and are closed while ``scan_mode`` is high, so scan patterns never clock a buffer SRAM. ``scan_en`` remains the test enable of every other gate.
* The flops and cells of both levels are new, so spare lists, scan chain contents and instance names of release 2.2 do not carry over. The ECO'd names of release 2.2 (``spare_registers_*``) are gone, and ``PASS_DONE``'s first synchronizer stage is ``u_regs.u_flags_sync.stage1[6]``, which the crossing exceptions pick up by name with the other stages.
* The idle engine (both clocks running, no transfer on any port, after reset) draws much less, because the SRAM clock pins no longer toggle without an access (run R74).
* Release 2.2 is rebuilt from commit ba421b9 in a clean clone with ``build/`` a link to an empty folder, by ``make signoff``.

Release 2.2, revision 3 (ECO 2)
-------------------------------

Release 2.2 is revision 3 of the register interface, made on release 2.1's routed top in metal and via layers alone with the top's spare cells (specification, section Revision 3 in metal alone), and built and signed off in run R72 from commit ba421b9. The tile is release 2.1's.

For software:

* ``FLAGS`` bit 6, ``PASS_DONE``, is set by the result beat that carries ``res_tlast``, at the ``clk`` edge after the beat, and reaches ``FLAGS`` through the same two-flop synchronizer as bits 5:0. It shows that at least one pass has driven all its results since the flag was last cleared, which ``STATUS.BUSY`` cannot show while passes follow one another. Software clears it by writing 1 to bit 6 with ``apb_pstrb[0]`` high, through the same clear handshake as the other flags, and ``rst_n`` clears it. ``presetn`` alone leaves it set. A pass cut by ``rst_n`` does not set it.
* ``ID`` reads 0x4D43_0703. Software that must tell the revisions apart reads bits 7:0.
* The write data that no register reads is now ``apb_pwdata[31:7]``. A ``FLAGS`` write with bit 6 set clears ``PASS_DONE``, so software that wrote 0xFF or all ones to clear the flags of revision 2 now also clears ``PASS_DONE``.
* Nothing else changes at the ports, in the other register bits or in the cycle behaviour of the data path, and the latency stays 9 cycles in every tile and mode at both grades.

For integration:

* The GDS, netlist, SPEF, Liberty and SDC are those of the ECO'd top. The outline, the pins and their shapes, the LEF's pins (``make eco2-lef-compare``: 717 pins and the size, 429.408 x 211.68 um, equal to an abstract of release 2.1's routed top, R72), the bumps, the grid, the clock tree and every cell's place are release 2.1's. The base layers are unchanged, and of the metal and via masks M1 to M7 and V1 to V6 change while V7, M8, V8 and M9 do not (R71).
* The SDC are the ECO's, which name the spare flops that hold ``PASS_DONE``'s first synchronizer stage (``spare_registers_12_flop_0``) and mask bit 6 (``spare_registers_11_flop_0``) in the crossing exceptions. A chip flow that picks first stages or the clear mask by name must name these two too.
* The scan chains keep their order, length and polarity. Four spare flops now hold function: ``spare_registers_9_flop_0`` (``PASS_DONE``, inverted, chain 13), ``spare_registers_11_flop_0`` (mask bit 6, chain 16) and ``spare_registers_12_flop_0`` and ``_1`` (the synchronizer's first and second stage, chain 16). Pattern generation that masks the synchronizers' first stages in capture must mask ``spare_registers_12_flop_0`` as well. The captured values of these flops and of ``prdata[0]`` and ``prdata[6]`` differ from release 2.1's.
* Timing at both grades and the port budgets are release 2.1's within half a picosecond: the top's setup slack is +179.1 ps at 937.5 ps and +74.9 ps at 833.3 ps against +178.7 and +74.5 ps, hold +8.9 ps as before and the same worst paths (R71, R72). The port budgets pass on the ECO'd top at both corners (``make integration-figures``, R72: the APB inputs' worst setup slack 2047.7 ps at SS, hold 12.3 ps at FF). Power and static drop change by less than 0.1 mW and 0.01 point (157.4 and 173.3 mW, 1.12% and 1.20% on the top, 1.14% and 1.27% across the levels, R72).
* The spare lists mark the 18 used cells. The register file's and the spine's clusters are no longer complete, so a further change there has fewer cells at hand (R71).

Release 2.1, spare cells
------------------------

Release 2.1 is release 2.0 with spare cells in the base layers of both levels (section Spare cells), built and signed off in run R70 from commit bf9042d, with R69's figures. For software nothing changes. For integration:

* The outline, the pins and their shapes, the bumps and the grid are release 2.0's, and the views have the same pins and arcs. The tile's synthesized netlist is 2.0's. The top's was synthesized anew on the tile's new views (6,526 cells for the same RTL) and proved equal to the RTL.
* The top's setup slack at 833.3 ps is +74.5 ps (R67: +94.6 ps), and its hold at FF +8.9 ps (R67: +0.56 ps), after a delay cell was placed ahead of each tile's ``scan_in`` pin. The port budgets are unchanged.
* The chains hold the spare flops: each tile's two chains 1,929 and 1,930 flops, the engine's 17 chains 32,723 flops in all. Test patterns must take the new lengths and order from the routed netlists.
* Power rises by about 0.1 mW a tile and 1 mW in all, and the static drop is unchanged within 0.01 point.
* The spare lists come with the hand-off views (``mac_tile_spares.csv``, ``mac_engine_spares.csv``).

Pins
----

All pins lie on the die edge, 0.288 um deep. The table lists them as the engine's LEF places them (R40), in order along each edge. ECO 1 moved no pin: sign-off's frozen check of R52 found the pin shapes and their order unchanged.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - Along the edge (um)
   * - West
     - M6
     - ``wgt_tdata[127:0]``, ``wgt_tdest``, ``wgt_tlast``, ``wgt_tready``, ``wgt_tvalid``, ``cmd_data[63:0]``, ``cmd_ready``, ``cmd_valid``, ``rst_n``, ``act_tdest``, ``act_tlast``, ``act_tready``, ``act_tvalid``, ``act_tdata[127:0]`` (331 pins)
     - y = 3.984 to 207.696, from south to north
   * - East
     - M4 and M6, alternating
     - ``res_tdata[127:0]``, ``res_tvalid``, ``res_tlast``, ``res_tuser[1:0]``, ``res_tdata[255:128]`` (260 pins)
     - y = 53.820 to 157.840, centred on the spine
   * - South
     - M3 and M5, alternating
     - ``presetn``, ``pclk``, ``apb_*`` (85 pins), ``scan_en``, ``scan_mode``, ``scan_in[16:0]``, ``scan_out[16:0]`` (123 pins)
     - x = 2.988 to 58.428, under the SRAM column
   * - North
     - M5
     - ``clk``
     - x = 422.412, 6.996 um from the northeast corner
   * - Top
     - M9
     - ``VDD`` (84 straps), ``VSS`` (85 straps)
     - see Supply

The signal pins of the west edge use M6 alone, because the SRAMs behind them block M1 to M4. ``rst_n`` sits among the west edge's handshakes, because the synchronized reset gates every ready and valid output.

Clocks
------

``clk`` runs at the LPDDR5X-8533 data rate divided by eight (8533 MT/s / 8 = 1066.7 MHz, so 937.5 ps). It must come from the same source as the memory clock, so that the NPU's memory path stays ratio-synchronous. The engine has no crossing of its own on this path.

``pclk`` is the APB clock. It is asynchronous to ``clk`` and needs no phase relation to it.

The ``clk`` pin is at the northeast corner of the engine, where the cluster clock spine ends near the LPDDR PHY. The cluster tree balances the engine against the vector unit and the writeback buffer with the insertion below, from the engine's pin to the clock pin of every flop, the tiles' flops included. The minimum takes early arrivals and the maximum late ones, and the mean is that of the midpoints between them. The pin is driven by an ideal edge, so the chip's own driver comes on top.

.. list-table:: Clock insertion, flat, R40 and R52
   :header-rows: 1

   * - Clock
     - Corner
     - Minimum (ps)
     - Mean (ps)
     - Maximum (ps)
     - SRAM clock pins (ps)
   * - ``clk``
     - SS
     - 327.6
     - 367.5
     - 406.8
     - 344.9 to 405.3
   * - ``clk``
     - FF
     - 205.1
     - 230.8
     - 255.8
     - 215.8 to 257.5
   * - ``pclk``
     - SS
     - 58.0
     - 63.7
     - 69.6
     - none
   * - ``pclk``
     - FF
     - 35.5
     - 39.3
     - 42.8
     - none

The specification's limit is 595 ps from the pin to any flop at SS. The project's flat check keeps the constraints' driving cell on the pin and counts the SRAMs' clock pins, and it measures at most 416.4 ps (R40 and R52), so the engine leaves 178.6 ps of the limit. The skew across the ``clk`` domain is 33.2 ps in the same check. The Liberty views carry the insertion as the clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path``, without derate (344.8 and 387.9 ps at SS, 215.9 and 245.3 ps at FF, for a rising edge at zero input slew).

Port budgets
------------

The constraints give each port group's outside logic a share of the period, counted from the mean clock arrival at the engine's flops. The engine's own paths must fit in the rest. The table gives those shares and the worst slack that the routed engine leaves of its own part, setup at SS and hold at FF.

.. list-table:: Port budgets, flat, R52
   :header-rows: 1

   * - Group
     - Ports
     - Outside, late / early (ps)
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - Load, inputs
     - ``act_*``, ``wgt_*`` (262)
     - 420 / 0 of 937.5
     - +133.4 (``wgt_tvalid``)
     - +9.1 (``wgt_tlast``)
   * - Load, outputs
     - ``act_tready``, ``wgt_tready``
     - 420 / 0 of 937.5
     - +74.0 (``wgt_tready``)
     - +46.3 (``wgt_tready``)
   * - Command, inputs
     - ``cmd_data``, ``cmd_valid`` (65)
     - 375 / 0 of 937.5
     - +177.8 (``cmd_valid``)
     - +9.8 (``cmd_data[9]``)
   * - Command, output
     - ``cmd_ready``
     - 375 / 0 of 937.5
     - +158.8
     - +59.5
   * - Result, outputs
     - ``res_*`` (260)
     - 470 / 0 of 937.5
     - +135.8 (``res_tvalid``)
     - +30.9 (``res_tdata[132]``)
   * - APB, inputs
     - ``apb_*`` (51)
     - 2500 / 0 of 5000
     - +2065.9 (``apb_paddr[10]``)
     - +10.9 (``apb_pwdata[1]``)
   * - APB, outputs
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` (34)
     - 2500 / 0 of 5000
     - +2313.5 (``apb_pready``)
     - +35.2 (``apb_prdata[8]``)

Note that the reference moves with the analysis. The constraints take the register clock pin nearest the mean arrival. Flat, that mean takes in the tiles' 30,616 flops (367.5 ps at SS) and the pin lies in a tile. Sign-off sees the tiles as abstracts and takes a pin among the top's own flops, and its output slacks at SS read 26 to 31 ps more (``res_tvalid`` +162.8 ps, ``cmd_ready`` +188.8 ps, ``wgt_tready`` +106.0 ps in R40). The chip's budget for the engine should therefore be set from the Liberty views, which count from the ``clk`` pin.

The ready and valid outputs are gated by the synchronized reset, so the reset synchronizer starts their worst setup paths.

Resets
------

``rst_n`` and ``presetn`` are asynchronous pins, each synchronized inside by two flops in its own domain and then used as a synchronous reset (Interface specification, section Clocks and resets). Both clocks must run while their reset is asserted.

.. list-table:: ``rst_n`` sequence, in ``clk`` edges
   :header-rows: 1

   * - Edge
     - Pin
     - Engine
   * - n
     - first sampled low
     - A transfer completed at edge n or n+1 is accepted, then cleared with everything else.
   * - n+2 onwards
     - low, or high again
     - The ``clk`` domain is in reset. ``cmd_ready``, ``act_tready``, ``wgt_tready`` and ``res_tvalid`` are low, and ``STATUS.ENGINE_RESET`` reads as set over APB.
   * - m
     - first sampled high again
     - Still in reset.
   * - m+2
     - high
     - The domain leaves reset. This is the first edge at which a port can complete a transfer.

One edge at which the pin is sampled low is enough for a full reset. ``presetn`` acts the same way on ``pclk`` edges, and ``apb_pready`` is low while the ``pclk`` domain is in reset.

Each reset can be used alone:

* ``rst_n`` clears the whole ``clk`` domain. The activation and weight stream sources must share this reset, because a burst cut by it is lost and the sources must restart with whole bursts.
* ``presetn`` clears only the APB side. Passes, loads and results continue.

The constraints bound each reset from its pin to the synchronizer's first stage at 937.5 ps and check no hold there. The views therefore give ``rst_n`` and ``presetn`` a setup arc only, and the chip may drive them from any phase.

Load and command traffic
------------------------

The software or DMA that feeds the load ports must send the bursts on each port in the order of the passes that first read them. The engine does not detect a violation. A burst into a loaded bank then blocks the burst that the head pass waits for, and the engine waits for good. ``STATUS`` shows which bank the head pass waits for, which is the first thing to read when the engine stops making progress.

The last pass that uses a bank's data must set that bank's release bit in its command, and passes that reuse the data leave it clear. Reserved command bits must be written as zero.

Result stream
-------------

The result port has no back-pressure. The writeback buffer must accept every beat, in packets of L consecutive beats, one packet per pass. L is read from the ``ID`` register.

A packet cut by ``rst_n`` ends without ``res_tlast``. The writeback buffer should treat ``res_tuser`` bit 0 (beat 0 of a pass) as the start of a new packet and drop any packet that was open when it arrives or when the engine enters reset.

APB
---

Every access completes without wait states except a write to ``FLAGS``, which holds ``apb_pready`` low until the clear has reached the ``clk`` domain and the handshake is idle again. Any bus time-out on the APB path must allow for this stall.

Scan
----

The engine has 17 scan chains on ``scan_in[16:0]`` and ``scan_out[16:0]``, 32,440 scan flops in all. Chains 0 to 15 hold the ``clk`` domain and chain 16 the ``pclk`` domain. Chain 2t and chain 2t+1 enter tile t at its ``scan_in[0]`` and ``scan_in[1]``, run through that tile's segment, and then through the top's own ``clk`` flops, stitched by location, to ``scan_out``. Chain 16 holds all 84 ``pclk`` flops, those of the register file with its synchronizers and the ``presetn`` synchronizer.

.. list-table:: Scan chains, R40 (unchanged in R52)
   :header-rows: 1

   * - Chains
     - Tile segment
     - Top's flops
     - Length
     - Polarity
   * - 0, 2, 4, 6
     - 1,913 (tile chain 0)
     - 108
     - 2,021
     - inverting
   * - 8, 10, 12, 14
     - 1,913 (tile chain 0)
     - 109
     - 2,022
     - not inverting
   * - 1, 3, 5, ... 15
     - 1,914 (tile chain 1)
     - 109
     - 2,023
     - inverting
   * - 16
     - none
     - 84
     - 84
     - not inverting

The scan flops have only an inverting output, so a chain with an odd number of flops inverts. The pattern generator must take each chain's length, order and polarity from the routed netlists.

Shift and capture:

* ``scan_mode`` is held high for the whole test. While it is high the SRAMs are neither read nor written, so scan never disturbs the buffers. The SRAMs are not covered by the chains.
* Shift runs with ``scan_en`` high on both clocks at 10 ns. The longest chain needs 2,023 shift cycles. ``scan_en`` is also the test enable of every clock gate, so every flop shifts.
* Capture runs with ``scan_en`` low, so that each clock gate follows its functional enable. The two domains meet only through synchronizers, so the pattern generator should pulse ``clk`` and ``pclk`` in separate capture cycles or mask the synchronizers' first stages.
* ``scan_en`` reaches every flop and tile through a large tree. From release 2.0 the shift mode's constraints time that tree at both levels to settle within 3.75 ns, so every change of ``scan_en`` must come at least 1 ns after a test clock edge and at least 3.75 ns before the next one, at either speed grade. It falls at least 3.75 ns before the capture edge and rises at least 3.75 ns before the first shift edge after the capture, which a pause of the test clock provides. The scan check runs this sequence on the routed netlists and fails on any clock edge that comes sooner. In release 1.1 the same 3.75 ns came from four ``clk`` cycles of setup in the flow's constraints, which sign-off did not time.
* In functional operation the test controller must hold ``scan_en`` and ``scan_mode`` low.

The scan check shifts a pattern through every chain of the routed netlists, drops ``scan_en`` for one capture pulse of each clock, and shifts a second pattern in while the first is unloaded. It compares the shifted patterns only. The captured values are not predicted, and no test pattern generation has been run.

Supply
------

The engine has one supply, ``VDD`` and ``VSS``. The top's grid has rails on M1 and M2, M5 and M6 straps for its own cells, M5 straps over the SRAMs' M4 supply pins, M7 straps down to the tiles' M6 supply pins, and an M8 and M9 mesh. The supply pins are the M9 straps, vertical over the whole height, 1.5 um wide and alternating between the rails every 2.5 um, so each rail repeats every 5 um (VSS at x = 6.25 + 5k um, VDD at x = 8.75 + 5k um). M8 has the same pitch and width. The straps are centred on the bump columns, and every 16 um pad lands on three straps of its own rail, except in the east column (x = 425 um), where the pads reach past the die edge and land on two.

Each rail is fed at bump pads on a 50 um array over the engine, with 16 um pads on the Pad layer that reach their own rail's M9 straps through V9 cuts alone. The top's analysis places the VDD bumps at (25 + 50i, 25 + 50j) um from the engine's lower left corner and the VSS bumps 25 um north of them, so both rails have bumps over the SRAM column. The chip's bump map must match this, or the drop figures do not hold.

The specification's static IR-drop limit of 3% per rail is divided between the levels. The top's share is measured from the bump pads, and the tile's from its own M6 supply pins, where its drop adds to that of the top.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - Tile
     - 1.0%
     - VDD 0.22% (1.6 mV), VSS 0.22% (1.5 mV)
     - R40, R52
   * - Top
     - 2.0%
     - VDD 0.97% (6.8 mV), VSS 1.11% (7.8 mV)
     - R40, R52

Both levels meet their shares, with the drops taken at the TT supply of 0.7 V. The top's worst drops lie at weight SRAMs of bank 1 (``g_wgt_bank[1].g_sram[3]`` on VSS, ``g_wgt_bank[1].g_sram[1]`` on VDD), and the ground drop leaves 6.2 mV of the top's 14 mV. Any drop in the package and bumps up to the pads is outside this budget and must be covered by the chip's own power analysis.

The top's analysis places each tile's current at one terminal for each rail, at the tile's centre, and that terminal carries the power of the tile's own workload run (11.1 mW at 937.5 ps, 12.5 mW at 833.3 ps). Each SRAM carries the power of its kit view and the specification's estimate on top of it, the same double count as in the power figure below, so the top's drops are pessimistic.

The top's voltage report lists the eight tile terminals for each rail, so the top's figure covers the path from the bumps to every tile. It leaves out how the current spreads over the tile's own grid, which the tile's own run covers from its M6 pins. The drop at a cell in a tile is therefore the top's drop at that tile's terminal plus the tile's own drop, and ``make ir-hierarchy`` adds the two for each tile and rail, taking the tile's worst drop for all eight. The sum also takes the top's voltage at the centre for all of a tile's pins, so any spread of the top's drop across one tile is not covered.

The figures below come from run R68's sign-off reports (commit a077817) at 833.3 ps, on the layouts of release 2.0.

.. list-table:: Static IR drop across the levels at 833.3 ps, R68
   :header-rows: 1

   * - Rail
     - Top at the tiles' terminals
     - Tile's own worst
     - Worst sum
     - Top's own worst node
   * - VDD
     - 4.17 to 6.00 mV
     - 1.67 mV
     - 7.66 mV (1.09%), tile 0
     - 7.29 mV (1.04%), ``g_wgt_bank[1].g_sram[1]``
   * - VSS
     - 4.25 to 7.37 mV
     - 1.56 mV
     - 8.93 mV (1.28%), tile 4
     - 8.39 mV (1.20%), ``g_wgt_bank[1].g_sram[3]``

Both rails stay within the specification's 3%. At 937.5 ps the same run gives 6.84 mV (0.98%) on VDD and 7.99 mV (1.14%) on VSS, again worst at tiles 0 and 4. Because the top's worst node lies at an SRAM and not at a tile, its figure need not follow the tiles' power, and it stayed at 1.20% when the tiles' counted power rose from 11.1 to 12.5 mW each (R63).

Sign-off's power analysis gives 156.4 mW on the workload at TT (R40, and 156.4 mW for the ECO'd top in R52). That sum holds the eight tiles at 11.1 mW each from the tile's own workload run (88.8 mW), the top's own cells (9.5 mW), the ten SRAMs at the specification's estimates (28.0 mW) and the SRAMs once more by their kit views (30.2 mW). With the SRAMs counted once, by the estimates, the engine draws 126.3 mW.

Spare cells
-----------

From release 2.1 both levels carry spare cells in their base layers, so that a later change of function can be made in the metal and via masks alone, on the routed databases of release 2.1. The specification gives the cluster's cells, the amount and the placement. ``make spare-lists`` writes one list per level from the routed database, and ``make handoff`` puts it beside the views as ``mac_tile_spares.csv`` and ``mac_engine_spares.csv``. Each line gives the instance, cell, kind, region, cluster, the clock of the cluster's flop, the location in microns and whether the cell is dont_touch. The lists are what a change picks its cells from: the nearest cluster of the right clock to the logic that it changes.

A change that uses spares keeps the following:

* A spare gate's inputs are tied low by its cluster's ``TIELOx1`` cells and its output is open. The change lifts the inputs that it needs off the tie net and leaves the rest tied. The ``TIEHIx1`` net of each cluster gives a constant 1.
* A spare flop has its D on the tie-high net, SE on ``scan_en`` and CLK on its domain's clock tree, and it is a link of a scan chain (SI from the flop before it, QN to the flop after it). The change moves only D and adds loads to QN, so the flop keeps its scan and every chain keeps its length and polarity. The scan flop has QN only, so Q costs an inverter.
* The spare flops hang on the ungated clock. A register that must stop with a clock gate either takes its enable as a mux of D and Q, or has its CLK moved to the nearest leaf net of that gate's tree.
* Gates, ties and tie nets are dont_touch, so no repair has moved or resized them, and the database refuses to connect their pins until the flag is cleared. The change clears it on the cells and tie nets that it uses and on nothing else, and sets it again on the tie nets, which still tie the unused spares. ``make spare-lists`` on the changed database marks the used cells and still fails on a lost dont_touch among the rest.
* The base layers stay as they are only if no placement, repair, filler removal or fill step runs. The change is routed incrementally: the new connections, the wires of each net whose pins changed removed, then global and detailed routing of those nets alone. The flops were left free for the tree builder, and the repair may have sized a few up (the list gives the cell).
* The flops keep their spare names, because the frozen check and the clock tree key sinks by instance, so every constraint, crossing entry and pattern-generation rule that picks registers by name must name the spare as well.
* The change's plan states a mask budget: the metal and via layers that it may change. The first route is held to that budget by the router's layer limits, and the masks that the result changes are counted from the wiring compare before any wider route is tried (H-2).

ECO 2 (release 2.2) is the first change made this way, and ``eco/metal.tcl`` at commit ba421b9 is its script. It changed thirteen masks, and no route held below M6 was tried. The router's incremental mode rerouted one neighbour net beside the 44 nets whose pins changed (``make eco2-wiring``), and no cell moved.

Abstract
--------

The engine's LEF blocks M1 to M8 over the whole outline, with the Vt implant layers, so no chip-level wire and no chip-level cell can be placed over the engine below M9. Chip-level routes reach the signal pins only from outside the die edge, on the pin's own layer. On M9 the engine holds nothing but its supply straps, which are the ``VDD`` and ``VSS`` pins, and the LEF blocks nothing else there, so the bump pads land on the straps. The straps of the two rails alternate every 2.5 um, so a 16 um pad lies over straps of both rails: it must be drawn on the Pad layer and reach its own rail's straps through V9 cuts alone. The bump trial (``make engine-bump-trial``) reads the LEF into the router's database and checks a pad at each of the 36 bump sites of each rail against it: none meets an obstruction on M9 or the Pad layer, and each lies over three straps of its own rail. M9 between the straps leaves no room for a chip-level wire, because of the 1 um spacing. The tiles are placed in the engine's own floorplan and are not seen in the abstract.

Hand-off views
--------------

``make handoff`` gathers both levels' views and spare lists under ``build/handoff``, one folder for each level, with a generated ``MANIFEST`` that lists each file's size, hash and source. It first writes the engine's views and checks them (``make engine-views-check``). None of the files is committed. The manifest of R52 names commit d760846 and lists the ECO'd top's files.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made from
     - Rests on
   * - GDS
     - ``mac_tile.gds``, ``mac_engine.gds``
     - The routed layouts, the engine's with the tile's GDS merged in
     - The kit's SRAMs have no layout, so the engine's GDS holds them as empty cells. A chip-level DRC or LVS cannot cover them.
   * - LEF abstract
     - ``mac_tile.lef``, ``mac_engine.lef``
     - The routed layouts, with every layer in use blocked over the outline
     - The engine's pins and blockages as above.
   * - Liberty timing model
     - ``mac_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``, and the same for ``mac_engine``
     - The routed layout and its SPEF, timed in a session of its own for each corner with that corner's cells. The engine's views read the tile's view of the same corner. Both read the level's constraints without the inputs' driving cell.
     - The SRAMs have a typical view only, so every path through an SRAM is an estimate. The views carry nominal delays, and the chip applies its own OCV derate. The SRAMs' extra derate in the constraints is not carried.
   * - Routed netlist
     - ``mac_tile.v``, ``mac_engine.v``
     - The routed layouts. The engine's holds the tiles and SRAMs as instances.
     - Proved equal to the RTL with scan held off: the tile's in R40 and R52, the ECO'd top's to the RTL of revision 2 in R52.
   * - SPEF
     - ``_slow.spef`` and ``_fast.spef`` of each level
     - The flow's extraction of each routed layout
     - The kit has one set of extraction rules, so both corners hold the same wires. The engine's SPEF leaves out the tiles' insides.
   * - SDC
     - ``mac_tile.sdc``, ``mac_engine.sdc`` (function mode), ``_shift.sdc`` (shift mode)
     - The project's constraints
     - The port budgets source the sign-off command's helper for the mean clock arrival, which a chip flow must supply or replace by the figures above.

The engine's views take the function-mode constraints as the flow reads them, with ``scan_en`` and ``scan_mode`` free, so they carry arcs for both enables. The views leave out exceptions with ``-to`` or ``-through``, so ``scan_en`` is timed there in one ``clk`` cycle, and the chip's constraints must time it as the engine's shift mode does, settling within 3.75 ns. The inputs that the Interface specification has the engine ignore (``cmd_data[63:14]``, ``wgt_tdata[127:112]``, ``apb_paddr[1:0]``, ``apb_pstrb[3:1]``, and ``apb_pwdata[31:7]`` from revision 3, ``apb_pwdata[31:6]`` before) are read by no register and have no arcs.

The checks of the engine's views (R52) found the LEF's 715 signal pins on their edges and layers, the clock pin 7.0 um from the northeast corner, both supplies on M9 (84 ``VDD`` and 85 ``VSS`` shapes) under no obstruction, and M1 to M8 blocked. Each Liberty view loads into the timer with the LEF's 715 signal pins, times every pin but the 97 unread inputs (96 in release 2.2's views, which read ``apb_pwdata[6]``, R72), and is faster than the corner before it. At SS, with zero input slew and 4 fF on every output, the view gives 481.0 ps (early) and 499.4 ps (late) from ``clk`` to ``res_tdata[0]``, and at most 627.6 ps to any result output.

A chip flow that keeps the engine as a block needs only the engine's views. A flow that flattens the engine must also take the tile's views and place the tiles as the engine's floorplan does.

What was not run
----------------

* No chip-level run has used the views: no placement, no routing to the pins through the full blockage and no timing of the NPU with them.
* The whole ``make signoff``, hand-off included, has run from a clean checkout for each release: R40 and R42 for release 1.0, R52 for release 1.1, R67 and R68 for release 2.0, R70 for release 2.1 and R72 for release 2.2 (84 minutes of wall clock each).
* One change of function has been made in metal alone on release 2.1's databases (ECO 2, release 2.2), and no mask set has been made from it.
* No test pattern generation. The scan check captures once on each clock but does not predict the captured values.
* Sign-off's power and IR analyses count every SRAM twice (see Supply). No analysis with the SRAMs counted once was run, and 126.3 mW is derived from the sign-off figures.
* The flat figures use the flow's SPEF. For R40 and R52 they were not repeated with sign-off's parasitics.
* For R40 and R52 the views' delays were checked against the corners' order but not against the top's own timing.
* No chip-level tool has drawn a bump pad over the engine's LEF. The bump trial checks pad boxes against the LEF's shapes in the router's database.
* Paths through the SRAMs rest on their typical-only views everywhere, in sign-off, in the flat figures and in the views.
