R10: clock tree of the tile
===========================

The tile's clock tree was built on the placed tile of commit 37c60b2 (21,614 cells, 3,827 flops behind 54 clock gates) with the settings of this change in flow/mac_tile/config.mk and flow/common/. The clock wires are estimated with M5's resistance and capacitance, because the platform's default (51 ohm/um) is close to M2's, while the tree is routed on M4 to M6 (M5 has 19 ohm/um). Root and branches use BUFx12 in LVT alone, with a skew bound of 30 ps. The stock timing repair inside the tree step is skipped. Instead, the hook after the tree sets ``::clock_tree_built``, reads the tile's constraints again so that the port budgets count from the registers' mean clock arrival, and then repairs setup and hold at the slow and the fast corner together, with a hold margin of 10 ps.

Every lane stage and accumulator sits behind an ICG, and the tree builder balances the gated branches against the free ones. It reaches each gate about 70 ps before the last register (CTS-0927). The gating checks see that as skew, but the gate enables come from the stage-valid registers and the scan enable port, which keep over 30 ps of slack after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (ideal clock)
     - After the tree and repair
   * - Setup WNS / TNS at SS (ps)
     - +41.1 / 0
     - +22.3 / 0
   * - Hold WNS at FF (ps)
     - not timed
     - -4.0 before repair, +10.0 after
   * - Insertion at SS, min to max (ps)
     - 0
     - 149.5 to 193.2
   * - Skew at SS, derated, without CRPR (ps)
     - 0
     - 43.7 (14.4 without derates, from the tree builder)
   * - Insertion at FF (ps)
     - 0
     - 86.2 to 113.0
   * - Clock buffers, levels
     - none
     - 203, 4
   * - Largest clock slew at a register (ps)
     - not timed
     - 38.2
   * - Hold buffers added
     - none
     - 465
   * - Cell area (um2), utilization
     - 3,403, 59%
     - 3,548, 61%

Report lines::

    [INFO CTS-0901]  Latency 169.4 - 183.9 ps, skew 14.4 ps, largest slew at a register 38.2 ps, wire 5588 um
    [WARNING CTS-0927] clk reaches a clock gate or divider 70.9 ps before its last register.
    [INFO RSZ-0032] Inserted 465 hold buffers.
    max: worst slack max 22.3, tns max 0.0
    min: worst slack min 10.0, tns min 0.0

The tile's own insertion budget is 250 ps, so the top keeps its 290 ps to the tile's clock pin, and the sum of 540 ps (567 ps with the 5% late derate) stays within the specification's 595 ps. The tree uses 193 ps of it at SS with the late derate.

Most hold buffers sit on scan paths, where a flop's QN drives the next flop's SI directly. Before repair only a few of those missed at FF, by 4 ps at most, and the rest of the buffers come from the 10 ps margin, which we keep because flat timing at the top reads hold inside a block a few picoseconds worse than the block alone.

Two trials from the same placement, each taken through global routing, test the choice of cells and the skew bound:

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Hold buffers (tree, global route)
     - WNS at SS, tree / global route (ps)
   * - BUFx12, skew bound 30 ps (kept)
     - 203 BUFx12
     - 149.5 to 193.2
     - 43.7
     - 465, 297
     - +22.3 / +19.9
   * - BUFx12, no skew bound
     - 203 BUFx12
     - 149.5 to 193.2
     - 43.7
     - 465, 297
     - +22.3 / +19.9
   * - BUFx4, BUFx8 and BUFx12, no skew bound
     - 96 BUFx12, 70 BUFx8, 29 BUFx4
     - 150.5 to 187.8
     - 37.3
     - 343, 237
     - +22.6 / +20.7

The skew bound did not bind at this size, and the tree without it is the same cell for cell. We keep it, because the tree builder otherwise may spend skew on data paths, which the top would see at the tile's port registers. The mixed list gave 5 ps less skew and 182 fewer hold buffers at the same insertion. We keep the BUFx12 tree, which meets the insertion budget and sign-off (R13), and note the mixed list as the first change to try if hold buffers or area run short.

Not run here: the mixed tree through detailed routing and sign-off, and the shift mode in the flow (sign-off times it, see R13).
