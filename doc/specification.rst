Nantwich-MAC engine specification
=================================

The Nantwich-MAC engine is the INT16/FP16 multiply-accumulate array of the ADAS NPU, one of four identical engines in the SoC. It is built in ASAP7 at SS, 0.63 V, 100 C, in two speed grades on one layout per level: the specification's 937.5 ps (1.0667 GHz), and 833.3 ps (1.2 GHz, the LPDDR5X-9600 data rate divided by eight) from release 2.0. The top level ``mac_engine`` holds eight copies of one hardened tile ``mac_tile``, the ten buffer SRAMs (eight in the plan, ten at seven lanes), the operand feeders, the load, command and result ports and the APB register file.

The engine is output-stationary. Each tile takes one activation per step and keeps L accumulators (``LANES``, planned 6), one per lane. A pass of length K streams K steps through the array and leaves an 8 x L block of dot products in the accumulators, which the tiles then drain as one result packet. What is seen at the ports and registers is specified in the Interface specification.

Data flow
---------

A pass reads one bank of each buffer. In every cycle of a pass the feeders read one activation word and one weight word:

* The activation word holds eight operands, one for each tile. Each tile gets its own 16 bits.
* The weight word holds L operands, one for each lane, and is broadcast to all eight tiles.
* Lane j of tile t multiplies its activation by weight j and adds the product to its accumulator, so the array performs 8 x L MACs per cycle (56 at L = 7) and a pass of length K takes K cycles.

Both buffers are ping-pong. While a pass reads one bank, the load ports fill the other bank, so a steady stream of passes runs without gaps. A bank is either empty or loaded, and a bank is written only while empty and read only while loaded. The single-port SRAMs therefore never see a read and a write in the same cycle. The rules for banks, release bits and burst order are in the Interface specification (section Buffers).

.. list-table:: Buffer SRAMs
   :header-rows: 1

   * - Buffer
     - Per bank
     - Macro
     - Size (um)
   * - Activation
     - one 256x128
     - ``fakeram_256x128``
     - 16.72 x 84
   * - Weight
     - ceil(L/2) 256x32 (4 at L = 7)
     - ``fakeram7_256x32``
     - 8.36 x 42

At the end of a pass every lane copies its accumulator into a shadow register, and the tile's drain converts one lane per cycle into a 32-bit result. The result port carries one beat per lane, with all eight tiles side by side in the 256-bit word. The drain takes L cycles, which hide behind the next pass whenever K >= L.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``mac_lane``
     - tile
     - Operand decode, the 17x17 multiplier, alignment, sign, 80-bit accumulate and saturate, NaN flag, shadow register
   * - ``mac_prefix_adder``
     - tile
     - Parallel-prefix (Sklansky) adder with a carry input and every carry out, for the product's final addition and the accumulator
   * - ``mac_drain``
     - tile
     - One per tile. Steps through the L shadow registers and converts each to FP16 or saturates it to INT32
   * - ``mac_tile``
     - tile
     - Registered ports, the stage-control pipeline common to all lanes, L lanes and the drain
   * - ``mac_load``
     - top
     - The two AXI4-Stream load ports with their FIFOs, bank state and SRAM writes
   * - ``mac_cmd``
     - top
     - Command port, two-entry queue and the pass sequencer (read addresses and step tags)
   * - ``mac_feeder``
     - top
     - Bank select and the single broadcast register set that drives all tiles
   * - ``mac_result``
     - top
     - Collects the eight tile results into the 256-bit result stream
   * - ``mac_regs``
     - top
     - APB register file in the ``pclk`` domain, status, sticky flags and the clock-domain crossings
   * - ``mac_sram_256x128``, ``mac_sram_256x32``
     - top
     - SRAM wrappers. Simulation uses the project's own models, because the kit's fakeram model ORs a write into the old word
   * - ``mac_clock_gate``
     - both
     - Integrated clock gate wrapper with a test enable
   * - ``mac_sync``
     - both
     - Two-flop synchronizer wrapper

The RTL holds one copy of each broadcast and control register. Only the flow may duplicate them, on placed timing, and the routed netlists must stay equivalent to the RTL with the same cycle latency.

Arithmetic
----------

Both modes use one signed 17x17 multiplier per lane. An INT16 operand is sign-extended to 17 bits. An FP16 operand gives its 11-bit significand with the hidden bit, zero-extended, and the sign and exponent are handled beside the multiplier. This follows the common integer mantissa product of *XtraMAC: An Efficient MAC Architecture for Mixed-Precision LLM Inference on FPGA* (section "What carries the argument") and of *XtraMAC: Adaptive Mixed-Precision MAC* (section "3. Unified arithmetic decomposition"), where an integer operand is treated as a mantissa with a fixed exponent. The mode switch is then a mux in front of and behind the multiplier, not a reconfiguration. Unlike the reconfigurable unit of *TransDot: An Area-efficient Reconfigurable Floating-Point Unit for Trans-Precision Dot-Product Accumulation for FPGA AI Engines* (section "Core claim"), which needs an extra stage in one of its modes, our INT16 product passes the same stages as an FP16 product with a shift of zero, so both modes have the same latency.

The accumulator is 80 bits wide. In FP16 mode its LSB weighs 2^-40. The largest FP16 product has a significand product just under 2^22 and a left shift of 50, so it is just under 2^72 LSBs. That leaves seven bits of headroom below the saturation limit at 2^79.

The exact rules for flushing, NaN handling, truncation, saturation and the drain's rounding are in the Interface specification (section Arithmetic and section Results). The reference model in ``model/`` implements them.

From release 2.0 the carries are built in the RTL rather than left to synthesis (run R61). The product's final addition and the accumulator use a parallel-prefix adder. A negative addend is held as its ones' complement with a carry bit, which the accumulator adds through its carry input, so no lane has an 80-bit incrementer. The sum saturates when the carries into and out of bit 79 differ, and the saturated value takes its sign from the addend, since both operands share a sign whenever the sum overflows. The drain's negation of a negative sum inverts every bit above its lowest set bit, which a prefix OR finds in log depth.

Pipeline and latency
--------------------

Latency is counted from the edge at which the sequencer registers a read address to the edge at which the accumulator holds the sum that includes that word. The edges below are those of the Interface specification (section Sequencing and timing). The table adds where each register sits.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Unit
     - Level
   * - 0
     - read address and step tags
     - ``mac_cmd``
     - top
   * - 1
     - SRAM read data
     - SRAM wrappers
     - top
   * - 2
     - feeder register after the bank select
     - ``mac_feeder``
     - top
   * - 3
     - tile input register
     - ``mac_tile``
     - tile
   * - 4
     - decode (exponent sum, class, operand mux)
     - ``mac_lane``
     - tile
   * - 5
     - radix-4 partial products, carry-save
     - ``mac_lane``
     - tile
   * - 6
     - product
     - ``mac_lane``
     - tile
   * - 7
     - aligned magnitude
     - ``mac_lane``
     - tile
   * - 8
     - signed addend
     - ``mac_lane``
     - tile
   * - 9
     - accumulator
     - ``mac_lane``
     - tile

We use 9 of the 11 cycles that the specification allows. A spare stage is spent only if placed timing at SS shows a path that RTL restructuring cannot fix, and the Interface specification then states the new count. The latency is the same in every tile and both modes by construction. One broadcast register set in ``mac_feeder`` drives all tiles in the same cycle, every tile has the same stages, and an INT16 product takes the FP16 path with no shift.

The drain copies all accumulators into the shadow registers at the last step of a pass and then emits one lane per cycle. The shadow copies of two passes must therefore be at least L cycles apart. Two passes start at least K cycles apart, but a short pass after a long one can end one cycle after it (K = 256 followed by K = 1), and its shadow copy would overwrite lanes that have not yet been drained. To avoid this, a pass with K < L is preceded by L - K idle steps, which keeps the last steps of any two passes at least L cycles apart (DR-1). The drain's own timing is in the Interface specification (section Sequencing and timing).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Corners and margins
   * - ``clk``
     - 937.5 ps, or 833.3 ps in the 1.2 GHz grade
     - Setup at SS, 0.63 V, 100 C, hold at SS and FF, 5% OCV, uncertainty 30 ps setup and 8 ps hold
   * - ``pclk``
     - 5 ns
     - Asynchronous to ``clk``, same corners and margins

Both grades share one set of constraints. They take the ``clk`` period from ``CLOCK_PERIOD_PS`` (937.5 when it is not set), the layouts are built with 833.3, and each sign-off configuration sets its own grade. Nothing else differs between the grades: port budgets, uncertainty and derates are given in picoseconds and stand at both.

The constraints are split by mode:

* ``func`` is normal operation with ``scan_en`` and ``scan_mode`` held low. ``scan_en`` is static here, because the scan protocol lowers it well ahead of the capture edge, so sign-off holds it at 0 by case analysis. The flow leaves it free, with four cycles of setup, so that the shift paths get hold repair.
* ``shift`` is scan shift and capture at the test period. Both clocks run at 10 ns and ``scan_mode`` = 1 by case analysis. ``scan_en`` is left free, so the shift paths, the capture paths and the enable's own tree are all timed. The protocol changes ``scan_en`` at least 1 ns after a test clock edge and at least 3.75 ns before the next one, so its tree must settle within 3.75 ns at both levels (input delay 6.25 ns of the 10 ns period).

The two clock domains meet only in ``mac_regs``:

* Level status crosses into ``pclk`` through ``mac_sync``, one synchronizer per bit.
* A sticky-flag clear crosses into ``clk`` by a four-phase request and acknowledge. The ``clk`` side acts only on the rising edge of the request, so a ``presetn`` that drops the request clears nothing (DR-8).
* A write to ``FLAGS`` holds ``apb_pready`` low until the handshake has returned to idle, so a second clear that follows at once runs a handshake of its own (R2-2).
* The ``pclk`` synchronizer stages are not reset by ``presetn``, so the first read after its release shows the true status.
* The constraints bound each path into a synchronizer's first stage by one ``clk`` period of the grade, not by a clock relation. ``STATUS.QUEUE_COUNT`` changes one bit per ``clk`` cycle, and it reads coherently only while its two bits reach the first stage within one period of each other (G-3).

Both resets are asynchronous pins. Each is synchronized in its own domain by a two-flop synchronizer and then used as a synchronous reset. The clocks must run while a reset is asserted. The ready and valid outputs of each port are gated combinationally with their domain's synchronized reset, so no port completes a transfer while the logic behind it is in reset (R2-3). A reset of one domain clears only that domain. What each reset alone does, and when it acts, is in the Interface specification (section Clocks and resets).

Scan and clock gating
---------------------

The design is full scan. The ASAP7 scan flop (SDFH) has only a QN output, so the chains invert. It has no asynchronous reset either, which is why both resets are used as synchronous resets. The scan flops are swapped in after the floorplan.

Every lane's pipeline stages and its accumulator sit behind ``mac_clock_gate`` instances, one per stage, and a lane's gate is enabled by the stage-valid pipeline OR the synchronized reset. The drain's stages are gated by its beat-valid pipeline alone, since its valid bits are on the free clock and reset. Their test enable is ``scan_en``. The reset term is needed because a gate that stays closed would otherwise let an idle lane keep its accumulator through a reset (DR-6).

From release 3.0 two more kinds of gate save the clock power of registers and macros that have nothing to load. Neither changes a value that any port or register shows, because each gate is open in every cycle in which its registers or macro took a new value before.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Test enable
     - In reset, shift and capture
     - Why the function is unchanged
   * - Tile operands, one ``ICG`` per 16-bit word of ``act_in`` and ``wgt_in`` (eight)
     - The tile's ``step_valid`` input, a register output of the top's broadcast register
     - ``scan_en``
     - Closed in reset unless a valid step arrives, which cannot happen because the top's broadcast register is reset. Open in shift. In capture it follows ``step_valid``.
     - The top's operand registers change only with a valid step, and the tile took them only in the next cycle, so ``act_in`` and ``wgt_in`` held the same values before. No lane stage reads them without a valid step. An assertion holds them stable otherwise.
   * - Each SRAM, an ``ICGx5`` in ``mac_sram_256x128`` and ``mac_sram_256x32`` (ten)
     - The access, ``chip_enable`` AND NOT ``scan_mode``, the same term as the macro's ``ce_in``
     - Tied low
     - Follows the access in reset, as the macro's ``ce_in`` did. Closed in shift and capture, since ``scan_mode`` is high there, so no scan pattern clocks a macro.
     - The macro does nothing in a cycle without ``ce_in`` and holds its read data, so it needs no clock edge there.

Valid bits and step tags stay on the free clock, because a gated valid bit would hold its last 1 (P-3). The feeder's operand register and the load FIFO entries keep their enable muxes: gated, their flops landed 241 ps after the tiles' clock pins in the top's tree (R3-1, R74). The SRAM gate is an ``ICGx5`` because the macro's clock pin loads 25 fF, and an ``ICGx2`` there would exceed the 60 ps clock transition (P-4). It drives the pin alone and takes the place of a leaf buffer, so the SRAM pin, not the gate, is balanced with the flops it talks to.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Contents
   * - 0 to 15
     - ``clk``
     - Chains 2t and 2t+1 pass through tile t. The top's own ``clk`` flops are stitched by location after the tile segment, so each tile's ``scan_in`` stays on its port as in the RTL, which the equivalence of the tiles' inputs needs.
   * - 16
     - ``pclk``
     - The ``pclk`` flops of ``mac_regs``

The tile declares its two chains in its RTL (``scan_in[1:0]``, ``scan_out[1:0]``) and is stitched as a block. The top stitches its own flops after a first global placement.

Floorplan
---------

Tile
~~~~

The tile is square, and its side follows from its cell area at the specification's 58% utilization:

    a = sqrt(A_cells / 0.58)

The plan's estimate was about 26,000 cells and 3,300 to 3,700 um2 of cell area including scan flops, which gives 75.4 to 79.9 um. Trial synthesis gave fewer cells than planned at every lane count, so ``LANES`` is 7, the value nearest the planned size (run R01). At release 1.0's RTL freeze (commit 5f6c6c9) the tile synthesized to 21,617 cells and 3,374 um2 of cell area with scan flops, so the core was 76.3 um square at 58% and the die, with its margins for the grid and pins, 80.27 um square (runs R12 and R15). At release 2.0's freeze (commit 5c8f962) the tile synthesizes at 833.3 ps to 20,561 cells and 3,278.3 um2 with scan flops. The core's rows snap to the site and row grid, so the outline is sized for 58% of the rows rather than of the nominal square: a core of 75.328 um gives rows of 75.276 x 75.060 um, and the die is 79.328 um square (run R61). This outline is fixed.

All tile pins, the clock pin included, lie on the edge that faces the spine, which is the south edge in the tile's own frame. Signal pins are placed on M3 and M5. At L = 7 there are 181 signal pins (16 activation bits, 112 weight bits, step tags, reset, scan, and 32 result bits with their flags), which gives about 0.44 um of edge per pin. The tile routes signals and supplies on M1 to M6, with its supply pins on M6.

Top
~~~

The top is about 430 x 205 um, an aspect of about 2:1. The SRAMs and feeders form a column on the west edge. The tiles stand in two rows of four on either side of a horizontal spine.

.. list-table:: West column, from the west edge inward
   :header-rows: 1

   * - Element
     - Width (um)
     - Orientation
     - Pins face
   * - Activation SRAMs, two stacked (168 um high)
     - 16.72
     - MY
     - east
   * - Logic channel (load, command, feeders)
     - about 20
     - 
     - 
   * - Weight bank 0, four stacked (168 um high)
     - 8.36
     - R0
     - west, into the channel
   * - Weight bank 1, four stacked (168 um high)
     - 8.36
     - MY
     - east, toward the spine

The macros take 33.4 um of the column's width, and the logic channel and halos bring it to about 60 um. ``mac_regs`` sits at the southwest corner beside the APB pins.

The north row of tiles is placed R0 with its pin edge facing south. The south row is mirrored (MX), so its pin edge faces north. The spine is about 30 um high and runs from the west column to the east edge. It holds the broadcast buffering, the result collection with ``mac_result`` at its east end, and the clock trunk. The channels between neighbouring tiles are plain and at most 12 um wide.

With a tile of side a, the die is about

    W = 60 + 4a + 3 x 12 + 20 (east strip for the result register and pins)

    H = 2a + 30 + 2 x 10 (north and south edge strips)

which at a = 78 um gives 428 x 206 um. The two activation SRAMs and each weight bank (168 um each at L = 7) fit in that height. The placed top, with the routed tile of 80.27 um and channels of 10.4 um, is 429.408 x 211.68 um (run R03).

From release 2.0 that die is fixed, so that the engine stays a drop-in for the chip floorplan at both grades. The tile channels take what the column, the east strip and the four tiles leave of the width, up to 11.0 um, so that the tiles' 0.432 um placement step keeps every channel within the specification's 12 um, and the east strip takes the rest. With release 2.0's tile of 79.328 um they are at that cap. The floorplan fails when they would be narrower than 9.5 um, the width that a tile of 81.0 um leaves. 81.0 um is also the tallest tile that the height holds with the spine and bands, so a tile that fits one fits the other. At 58% that tile holds about 3,439 um2 of cells with scan flops (G-1, G-10).

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Notes
   * - West
     - ``act_*``, ``wgt_*``, ``cmd_*``, ``rst_n`` (about 330 pins)
     - On M6, because the SRAMs behind them block M1 to M4 (DR-12). ``rst_n`` sits among the handshakes, because its synchronized reset gates every ready and valid output
   * - East
     - ``res_*``
     - Next to ``mac_result`` at the spine's east end
   * - South
     - ``apb_*``, ``pclk``, ``presetn``, ``scan_*``
     - Beside ``mac_regs``
   * - North
     - ``clk``
     - At the northeast corner, where the cluster clock spine ends near the LPDDR PHY

The top routes signals on M1 to M7, with M7 running vertically over the tiles. M8 and M9 carry power.

Spare cells
-----------

From release 2.1 both levels hold spare cells in their base layers, so that a functional fix after tape-out can be made by changing metal and via masks alone. The spares come from the flow, not from the RTL. The synthesized netlist, the equivalence with the RTL and the tile's 58% utilization are those of release 2.0, and the spares are counted apart from the function's cells.

Cluster
~~~~~~~

Spares are placed in clusters. Each cluster holds what a small control or datapath fix needs:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use
   * - Inverter
     - INVx2
     - 4
     - polarity, the select of the mux, Q from the flop's QN
   * - Buffer
     - BUFx4
     - 1
     - a new or longer local net
   * - Hold delay
     - HB4xp67
     - 1
     - a hold fix, about 35 ps at FF
   * - NAND, NOR
     - NAND2x1, NAND3x1, NOR2x1, NOR3x1
     - 1 each
     - gating and decoding terms
   * - AND-OR, OR-AND
     - AO21x1, OA21x2
     - 1 each
     - qualifying a term, a set or clear
   * - Mux
     - AO22x1
     - 1
     - with one inverter on the select, a 2-to-1 mux
   * - XOR
     - XOR2x2
     - 1
     - compare, parity, a polarity under control
   * - Scan flop
     - SDFHx1
     - 1
     - a new state bit, already on a chain
   * - Tie-low, tie-high
     - TIELOx1, TIEHIx1
     - 2, 1
     - hold the inputs, and give a fix both constants

The gates are the x1 and x2 strengths that carry most of the tile's own logic (XOR2x2, AO21x1, NOR2x1, OA21x2), so a spare drives a local net of a few loads without help, and the BUFx4 takes a longer net. The kit has no mux cell, so the mux is an AO22 with an inverter. The hold delay is the kit's strongest hold cell, which gives about three times the delay of the BUFx2 that the flow's own hold repair inserts. The flow bars the xp cells from synthesis and repair, which does not keep the script from placing one, and the routed layouts reach its pins. The scan flop has only QN, so a fix that needs Q spends an inverter, and a flop with an enable spends the mux and one more inverter, which is why a cluster has four. Every cell is LVT, like the function logic around it. A cluster is 1.91 um2 with its ties.

Some regions of the top get more in each cluster. The spine and the result port carry nets of 100 um and more on BUFx12 and BUFx16f repeaters, so their clusters add a BUFx12, which can re-drive such a net. The command queue, the register file and the reset synchronizers add a second scan flop, so that a two-bit field or a synchronizer stage finds both flops in one cluster.

Every gate input is tied low and each flop's D high by the cluster's own tie cells, each holding at most 15 inputs, and the gate outputs stay open. A fix thus finds a constant 1 (for an OA21 used as an OR, or an XOR used as an inverter) and a constant 0 in every cluster. Gates, ties and tie nets are dont_touch, so that repair neither removes nor resizes them. The flop is left free, because a dont_touch flop stops the tree builder. It is put on the root net of its clock domain before the tree is built, so the tree builder takes it as a sink: ``clk`` everywhere, and ``pclk`` beside the register file and the ``presetn`` synchronizer of the top. The spare flops therefore run on the ungated clock, and most function flops of the tile sit behind clock gates. A fix that needs a register which stops with its stage builds the enable as a mux of D and Q, or moves the spare flop's CLK to the nearest leaf of the gated tree, which is also a change in metal alone. Its SE is on ``scan_en`` behind the port buffer, and it is stitched into the chains with the function flops, so a flop put into use by metal alone is already scanned. The chains count them: each tile's chains hold 1,929 and 1,930 flops.

Amount and placement
~~~~~~~~~~~~~~~~~~~~

Clusters are created after the first global placement, laid out in two rows at their anchor, and legalized with the rest by the detailed placement. The count follows from two rules, and each region takes the larger: the changes that we expect in the region, at one cluster for each, and the reach that a fix needs, which is 20 um from every function flop to a complete cluster in the tile and 40 um in the top (Manhattan, to the cluster's farthest cell).

.. list-table:: Expected changes and clusters by region
   :header-rows: 1

   * - Region
     - Changes that we expect
     - Clusters for them
   * - Tile core
     - a lane's control (valid, restart, mode, the saturation and NaN flags) in any of the seven lanes, the drain's control
     - 8, one for each lane and the drain
   * - SRAM column with the load FIFOs and feeders
     - the two FIFOs' pointers and full and empty flags, the SRAM input muxes, the feeders' read sequencing
     - 4 on ``clk``
   * - Command queue
     - the decode of command fields, the queue count
     - 1 on ``clk``
   * - Spine
     - broadcast stages, the result collection
     - 2 on ``clk``
   * - Result port
     - result flags, the valid and ready handshake
     - 2 on ``clk``
   * - Register file with its APB synchronizers
     - register bits and read mux terms on ``pclk``, the status and flags crossings on both clocks
     - 2 on ``clk``, 2 on ``pclk``
   * - Reset synchronizers
     - a stage, or the qualification of a release
     - 1 on ``clk``, 1 on ``pclk``

In the tile the reach decides. The seven lanes fill the core, so a fix can land anywhere over it. The clusters stand on a 5 x 5 grid, one at the centre of each 15.07 um square of the core, so no point of the core is more than 15.1 um from an anchor and the cluster's own width stays within the 20 um. A 4 x 4 grid would leave the core's corners 18.8 um from the anchor, and its far cells beyond 20 um. The 25 clusters are 47.7 um2, 1.4% of the function's cell area in the routed tile and 0.8% of the rows, about three times what the expected changes alone need.

In the top, each region first gets the clusters of the table, at the function flop of the region and clock that covers the most flops still without an anchor within 35 um, or once none is left, at the one farthest from the region's anchors. More clusters follow until every function flop has the anchor of a cluster of its own clock within 35 um, which leaves 5 um for the cluster's width and the legalization within the 40 um. The anchors are taken after a first legalization, because global placement leaves some cells over the tiles, up to 34 um from their legal place. A region's flops are found by module for the SRAM column (``u_act_load``, ``u_wgt_load``, ``u_feeder``), the command queue (``u_cmd``), the register file (``u_regs``) and the reset synchronizers (``u_reset_sync``, ``u_preset_sync`` and the tiles' reset register), the result port holds the result register's flops east of the tiles, and the spine holds the rest between the tiles. The top's function flops are spread over a 430 um die, so the reach sets the count above 1% of its cells: the count per region and its share are in run R69.

Hand-off
~~~~~~~~

``make spare-lists`` writes one list per level from the routed database (instance, cell, kind, region, cluster, clock of the cluster's flop, location, whether a change in metal used it, dont_touch), and fails when an unused spare gate, tie or tie net has lost its dont_touch. A spare counts as used once an input other than its clock and scan pins has left its tie. ``make handoff`` puts the lists beside the views. The floorplan check counts the spares of each kind and region, their area and share, the largest distance from a function flop to a complete cluster of its clock in each region, the tie cells of every input and their load, the open outputs, and that each spare flop is on its domain's tree and on a chain. After a change in metal alone (``--changed``) it also lists the used cells by cluster, fails on a used cell with an open or still tied input or no load, and reports rather than judges the regions and reach that the used clusters no longer serve, since no cell can be added. The integration notes give the procedure of a change in metal alone.

Revision 3 in metal alone
-------------------------

Release 2.2 is revision 3 of the register interface (``FLAGS.PASS_DONE`` and ``ID`` 0x4D43_0703, Interface specification, section Revisions), made on release 2.1's routed top with its spare cells, by changing metal and via layers alone. The tile does not change. In release 2.2 revision 3 was a set of patches in ``eco/`` that make applied to a copy of the RTL, the reference model, the testbench, the crossing bench and the constraints. From release 3.0 revision 3 is ordinary RTL, and ``eco/`` and the ECO 2 flow are no longer on main. This section describes release 2.2, which is rebuilt from commit ba421b9 in a clean clone.

Change
~~~~~~

The spare flops have only QN, so the flag and the second synchronizer stage hold their register's complement. Enables are muxes on D, so no flop changes its clock and the tree stays as built.

.. list-table:: Spare cells used, by cluster
   :header-rows: 1

   * - Cluster
     - Cells
     - Function
   * - spine 5 (367, 106 um)
     - BUFx12
     - drives ``u_result.res_tlast``'s QN west
   * - spine 6 (241, 102 um)
     - NOR2x1, BUFx12
     - the pass end (``res_tlast & valid_q``) beside ``u_result.valid_q``, driven about 230 um west
   * - registers 9 (51, 65 um), ``clk``
     - SDFHx1, OA21x2, AO22x1, INVx2
     - ``PASS_DONE`` held inverted: next = ~reset & (set | flag & ~(clear_now & mask))
   * - registers 12 (27, 53 um), ``pclk``
     - two SDFHx1
     - the flag's two-flop synchronizer, the first stage ahead of the second in chain 16
   * - registers 11 (23, 4 um), ``pclk``
     - SDFHx1, BUFx4, NAND3x1, OA21x2, INVx2, NOR3x1, AO21x1
     - clear mask bit 6, loaded with ``apb_pwdata[6] & apb_pstrb[0]`` on the mask's existing enable, with the BUFx4 as the port's input buffer; the ``FLAGS`` read term of ``prdata[6]``
   * - registers 10 (28, 6 um)
     - NOR2x1, AO21x1
     - the ``ID`` read term of ``prdata[0]``, from the address decode that bit 1 already uses

That is 14 gates and 4 flops. The inputs come from existing nets whose driver the script checks: the two result flops' QN, ``~reset`` and ``~clear_now`` near cluster 9, the mask enable, ``apb_pstrb[0]`` and ``apb_pwrite`` after their input buffers, the setup-phase load term and its complement, the ``FLAGS`` and ``ID`` address decodes, and the old D nets of ``prdata[0]`` and ``prdata[6]``. The set path has no added stage, so the flag sets at the edge after the beat, as in the RTL (E-3): about 370 um from ``res_tlast`` to the flag.

``eco/metal.tcl`` releases dont_touch on the used cells and the tie nets that they leave, connects the cells, removes the wires of every net whose pins changed, and routes them by incremental global and detailed routing on M2 to M7. It removes no filler and runs no placement, repair or fill. It fails when a cell was added, removed, moved or resized, and sets dont_touch on the tie nets again, since they still tie the unused spares. The used cells stay without it. The stage writes the database, DEF, netlist, SPEF and, through the stock merge, the GDS.

Constraints and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops keep their names, because the frozen check keys clock sinks by instance. The ECO's constraints are release 2.1's with the first synchronizer stage (``spare_registers_12_flop_0``) among the first-stage exceptions and the mask bit (``spare_registers_11_flop_0``) among the clear-mask exceptions, with the same reasons (E-1). The ECO's design file for sign-off is release 2.1's with ``apb_pwdata[6]`` no longer an unread input (E-2), a synchronizer crossing from the flag's spare and a qualified crossing from the mask's spare.

Equivalence
~~~~~~~~~~~

Two of the four flops hold their register's complement under a spare's name, and the search for a relation between the registers of revision 3's RTL and the ECO'd netlist ran out of its budget. The proof takes a middle step instead: a copy of the ECO'd netlist with the four flops renamed to their registers (``eco/registers.map``), each inverted flop between two new inverters, is proved equal to revision 3's RTL, and the ECO'd netlist equal to the copy. The renaming changes no function, so the second step cannot be given a bad input of its own. The copy against release 2.1's RTL must fail at ``apb_prdata``.

Sign-off
~~~~~~~~

``mac_engine-eco2`` (937.5 ps) and ``mac_engine-eco2-1200`` (833.3 ps) include the locked top limits and judge the ECO'd top with its own constraints and design file. Their ``[frozen]`` table starts from release 2.1's routed DEF and keeps ``base_layers``, ``pins``, ``outline``, ``ports`` and ``clock_tree``, and every shape on V7, M8, V8 and M9. Their goals are no cell added, removed, moved or resized, and a latency of exactly 9 cycles. The tile keeps release 2.1's configurations.

Clock tree
----------

``clk`` enters at the northeast corner. A trunk on M6 and M7 with double width and spacing runs south to the spine and then west along it, tapping each tile's clock pin, the SRAM clock gates and the top's own flops. The top flops get local trees matched to the tile trees, and each SRAM's clock gate joins the net that drives the leaf buffer of the SRAM's nearest flop, so that skew stays within the specification's 100 ps across the ``clk`` domain.

The tile's tree has a BUFx12 root and buffers sized to their load below it (BUFx4, BUFx6f, BUFx8, BUFx12), with leaves of up to 30 sinks and a skew bound of 30 ps. Release 2.2's tree of BUFx12 alone spent 2.09 of the tile's 12.62 mW at 833.3 ps (R73).

The insertion budget is split between the levels:

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
   * - Pin to each tile's clock pin (top trunk)
     - 290 ps
   * - Tile tree with its clock gates
     - 250 ps
   * - Sum
     - 540 ps
   * - Sum with the 5% late derate
     - 567 ps
   * - Specification's limit
     - 595 ps

This leaves 28 ps of margin. An earlier split of 380 ps for the trunk and 180 ps for the tile left no room for a realistic tile tree with gates (DR-10).

Power
-----

Each rail is fed at bump pads on a 50 um array over the engine. The pads are 16 um squares on the Pad layer, each joined to its own rail's M9 straps by V9 cuts alone, because the M9 straps of the two rails alternate under every pad and a pad drawn on M9 would short them. The top grid runs on M8 and M9, with M7 straps down to the tiles' M6 supply pins and M5 straps over the SRAMs' M4 pins. On M8 and M9 the straps are 1.5 um wide and alternate between the rails every 2.5 um, with the 1 um that the deck asks between long edges. Each rail therefore repeats every 5 um, a tenth of the bump pitch, and the M9 straps are centred on the bump columns, so every pad over the die lies over three straps of its own rail, and the pads of the east column, which overhang the die edge, over two (R26).

The static IR drop of the tile adds to that of the top grid at the tile, which the top's analysis gives at one terminal per rail at the tile's centre, so the specification's 3% per rail is divided between the levels:

* tile 1.0%
* top 2.0%

The top is analysed with the tiles as abstracts, which hold no cells of their own. The top's IR analysis therefore loads each tile instance with the power of the tile's own workload run, at one terminal per rail at the tile's centre, which is the sign-off command's default for a hardened block (R2-1). The spread of that current over the tile's grid is covered by the tile's own run, and the two levels' drops are added at each tile. The SRAMs count at the specification's estimates of 6 mW per 256x128 and 2 mW per 256x32, 28 mW in all at L = 7 (two 256x128 and eight 256x32). The sign-off command adds these estimates to the power of the SRAMs' kit views, so each SRAM counts twice and the drop figures are pessimistic.

Flops, clock buffers and most logic use LVT cells. SLVT is used only on paths that need it, within the specification's 32% of cells per level.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - Logic per stage at SS
     - about 730 ps
     - 937.5 less 30 uncertainty, 90 clock-to-output of SDFHx1 (75 to 90 ps at real loads) and 25 setup gives 792.5 ps. The 5% derate on the data path and on the non-common part of the clock tree takes it to about 730 ps (DR-11).
   * - Accumulate loop
     - about 450 ps
     - 80-bit add, saturate and clear mux in one cycle
   * - SRAM read to feeder register
     - 240 ps plus the bank mux
     - 218 ps clock-to-output in the typical-only view, with a 10% derate
   * - Feeder to farthest tile input
     - about 300 ps
     - about 400 um of buffered wire from the west column to the east tiles
   * - Farthest tile output to result register
     - about 300 ps
     - about 380 um of buffered wire from the west tiles to ``mac_result``
   * - Cells
     - about 218,000
     - 8 x 26,000 in the tiles and about 10,000 of the top's own

The SRAM figure rests on a typical-only model and is an estimate.

At 833.3 ps every stage loses 104.2 ps. The same derivation gives about 634 ps of logic per stage. Measured at sign-off on the layouts of release 2.0 (run R60), the tile's worst stages are the product's final addition, the drain's negation and the accumulate loop, and the top's worst paths are the load ports' inputs.

Tile boundary budgets
~~~~~~~~~~~~~~~~~~~~~

The tile registers every port, so each boundary path has a part in the top (clock-to-output of a top register and buffered wire to the farthest tile, or from a tile back to a top register) and a part in the tile (buffering between the pin and the port register). The top's part is wire, which does not scale with the period, so its budget is the same at both grades. It was measured on the routed top at 833.3 ps (run R60) and rounded up with margin:

.. list-table::
   :header-rows: 1

   * - Path
     - Top's part, measured
     - Budget for the top
     - Left to the tile at 833.3 ps
     - Tile's part, measured
   * - Feeder to a tile's inputs (weights to tile 3 the worst)
     - 554 ps
     - 600 ps
     - 203 ps
     - 102 ps
   * - A tile's outputs to the top's registers (results of tile 0, flags of tile 7)
     - 480 ps
     - 520 ps
     - 283 ps
     - 145 ps

The figures left to the tile are the period less 30 ps of uncertainty and the top's budget. The tile's constraints give the top's budget as input and output delays, so a tile that meets its own sign-off leaves the top its part. In release 1.1 the budget was 550 ps both ways, which the top's real part exceeded on the weights (655.5 ps) and on the flags (672.9 ps) (G-9).

``LANES`` has the largest effect on size. We plan 6, and the specification accepts 5 to 7 after trial synthesis. At L = 7 each weight bank needs four SRAMs and the column grows. The decision will be recorded in ``runs/`` after the first synthesis.

Levels and sign-off
-------------------

The engine is built and signed off at two levels:

* ``mac_tile``, hardened once and placed eight times
* ``mac_engine``, with the tiles as abstracts and the SRAMs by the kit's views

Each level has one layout and two sign-off configurations under ``signoff/``, one for each grade:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Grade
     - Goals beyond the locked limits
   * - ``mac_tile``, ``mac_engine``
     - 937.5 ps
     - latency exactly 9 cycles; the tile's outline
   * - ``mac_tile-1200``, ``mac_engine-1200``
     - 833.3 ps
     - period at most 0.8333 ns, setup and hold slack not negative, latency exactly 9 cycles; the top's crossing bounds at most 0.8333 ns
   * - ``mac_engine-eco2``
     - 937.5 ps
     - release 2.2's top: as ``mac_engine``, with the frozen table and no cell added, removed, moved or resized
   * - ``mac_engine-eco2-1200``
     - 833.3 ps
     - release 2.2's top: as ``mac_engine-1200``, with the same frozen table and goals

Both configurations of a level include the same locked limits (``signoff/mac_tile.limits.toml``, ``signoff/mac_engine.limits.toml``) and the same description of the layout, bench and budgets (``signoff/mac_tile.design.toml``, ``signoff/mac_engine.design.toml``). The grade's configurations read a copy of the design file in which every bench run has ``+period_ns=0.8333``, so that the workload gives power and IR drop at 1.2 GHz (G-8). The engine's testbench prints the throughput, the lane count and the read-to-update latency as figures for the sign-off goals.

The sign-off command does not judge everything across the hierarchy. The project's own scripts measure:

* flat timing across both levels
* clock skew and insertion delay from the top's clock pin to every flop
* tile utilization
* the Vt mix of each level
* a scan shift simulation through every chain
* a four-state simulation in which no control output is unknown after reset
* the static IR drop across both levels at each tile, per rail
* the spare cells of both levels (in the floorplan check)

Status
------

The RTL of release 2.0 is frozen at commit 5c8f962 (release 1.0's was frozen at 5f6c6c9). From release 3.0 ``rtl/`` is revision 3 with the clock gates of the power recovery (section Scan and clock gating), and the testbench of revision 3 is locked. The tile's outline is fixed again at release 3.0's RTL freeze, once its layouts are signed off. A later change of the RTL needs a reason from a sign-off report, a review finding or a failing test, and is recorded in ``runs/``. The tile's cell area and outline above are the frozen figures.
