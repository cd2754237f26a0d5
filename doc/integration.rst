Integration notes
=================

The Nantwich-MAC engine is delivered as one hardened macro, ``mac_engine``, of 429.4 x 211.7 um. The NPU holds four copies. Inside it, eight copies of the hardened tile ``mac_tile`` sit beside ten buffer SRAMs. The chip sees only the engine's ports, which are specified in the Interface specification, and the physical views listed below.

Clocks
------

``clk`` runs at the LPDDR5X-8533 data rate divided by eight (8533 MT/s / 8 = 1066.7 MHz, so 937.5 ps). It must come from the same source as the memory clock, so that the NPU's memory path stays ratio-synchronous. The engine has no crossing of its own on this path.

``pclk`` is the APB clock. It is asynchronous to ``clk`` and needs no phase relation to it.

The ``clk`` pin is at the northeast corner of the engine, where the cluster clock spine ends near the LPDDR PHY. The insertion delay from that pin to any flop inside the engine is held to at most 595 ps, so the cluster tree can balance the engine against the vector unit and the writeback buffer. The measured figure will be given in ``runs/`` once the top is routed.

Resets
------

``rst_n`` and ``presetn`` are asynchronous pins. Each is synchronized inside, in its own domain, and acts a fixed number of edges after the pin (Interface specification, section Clocks and resets). Both clocks must run while their reset is asserted, because the resets act synchronously.

Each reset can be used alone:

* ``rst_n`` clears the whole ``clk`` domain. The activation and weight stream sources must share this reset, because a burst cut by it is lost and the sources must restart with whole bursts.
* ``presetn`` clears only the APB side. Passes, loads and results continue.

While the ``clk`` domain is in reset, ``STATUS.ENGINE_RESET`` reads as set, so software can poll it over APB.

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

The engine has 17 scan chains on ``scan_in[16:0]`` and ``scan_out[16:0]``. Chains 0 to 15 hold the ``clk`` domain, two through each tile, and chain 16 holds the ``pclk`` domain. Both clocks shift at 10 ns.

* The scan flops have only an inverting output, so a chain with an odd number of flops inverts. The pattern generator must take each chain's length and polarity from the routed netlist.
* ``scan_en`` is also the test enable of every clock gate.
* While ``scan_mode`` is high the SRAMs are neither read nor written, so scan never disturbs the buffers. The SRAMs are not covered by the chains.
* In functional operation the test controller must hold ``scan_en`` and ``scan_mode`` low.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Variants
   * - GDS
     - ``mac_tile``, ``mac_engine``
     - 
   * - LEF abstract
     - ``mac_tile``, ``mac_engine``
     - 
   * - Liberty timing model
     - ``mac_tile``, ``mac_engine``
     - one for each corner (SS and FF)
   * - Routed netlist
     - ``mac_tile``, ``mac_engine``
     - 
   * - SPEF
     - ``mac_tile``, ``mac_engine``
     - one for each corner
   * - SDC
     - ``mac_tile``, ``mac_engine``
     - one for each mode (``func``, ``shift``)

The tile is a hardened macro inside the engine and is placed eight times from one GDS and one abstract. A chip flow that keeps the engine as a block needs only the engine's views. A flow that flattens the engine must also take the tile's views and place the tiles as the engine's floorplan does.

Physical integration
--------------------

The pins are grouped by edge: load and command ports on the west, result port on the east, APB, resets and scan on the south, and ``clk`` at the northeast corner. The Nantwich-MAC engine specification (section Floorplan) gives the details.

The engine routes signals on M1 to M7 and its power grid on M8 and M9, so chip-level signals cannot be routed across it. Each rail is fed at bump pads on a 50 um array over the engine, with 16 um pads on M9. The top's analysis places the VDD bumps at (25 + 50i, 25 + 50j) um from the engine's lower left corner and the VSS bumps 25 um north of them, so both rails have bumps over the SRAM column. The chip's bump map must match this, or the drop figures do not hold. With it the top's ground drop is 2.56%, above its 2.0% share, and the engine is not signed off on this item.

The specification's static IR-drop limit of 3% per rail is divided between the levels as 1.0% in the tile and 2.0% in the top, and both are measured from the bump pads inward. Any drop in the package and bumps up to the pads is outside this budget and must be covered by the chip's own power analysis. The top's analysis takes each tile's current from the tile's own workload run and the SRAM power from the specification's estimates.
