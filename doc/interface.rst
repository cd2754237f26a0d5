Interface specification
=======================

The MAC engine (``mac_engine``) computes blocks of dot products for the NPU. Activations and weights are streamed into on-chip buffers through two AXI4-Stream load ports, a command starts a pass over one bank of each buffer, and the engine streams the results out on a 256-bit AXI4-Stream port. An APB register file gives status and sticky error flags. This document specifies what is seen at the ports and in the registers, fully enough to verify from. The reference model in ``model/`` implements it bit for bit.

``LANES`` (L) is the number of lanes per tile, set in ``rtl/mac_pkg.sv`` (7). There are eight tiles, so the engine performs 8 x L multiply-accumulates per cycle while a pass runs.

Revisions
---------

The version field of ``ID`` gives the revision. Everything below holds for every revision unless a register says otherwise.

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - ``ID``
     - Change
   * - 1
     - 1.0
     - 0x4D43_0701
     - First release.
   * - 2
     - 1.1 (ECO 1)
     - 0x4D43_0702
     - ``STATUS.QUEUE_COUNT`` crosses into ``pclk`` in a code in which one bit changes per step, so a read never returns a count that the queue did not hold. Nothing else changes at the ports or in the registers.
   * - 3
     - 2.2 (ECO 2)
     - 0x4D43_0703
     - ``FLAGS.PASS_DONE`` (bit 6) tells software that a pass has driven all its results, which ``STATUS.BUSY`` cannot while passes follow one another. ``apb_pwdata[6]`` is read by ``FLAGS`` writes. Nothing else changes at the ports, in the other register bits or in the cycle behaviour of the data path.

Release 2.0 is revision 2 (``ID`` 0x4D43_0702) in two speed grades, ``clk`` at 937.5 ps or at 833.3 ps (1.2 GHz). Nothing changes at the ports, in the registers or in the cycle behaviour between the grades or from release 1.1: every figure in cycles below, the read-to-update latency of 9 cycles among them, holds at both. Release 2.1 is revision 2 with spare cells. Release 2.2 is revision 3 at both grades, made on release 2.1's layout in metal alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Compute clock, 937.5 ps (1.0667 GHz), or 833.3 ps (1.2 GHz) in the 1.2 GHz grade. All ports other than APB are synchronous to it.
   * - ``rst_n``
     - in
     - Compute reset, active low, asynchronous pin. Synchronized inside by two flops.
   * - ``pclk``
     - in
     - APB clock, 5 ns, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous pin. Synchronized inside by two flops in the ``pclk`` domain.

Both clocks must run while their reset is asserted. Each reset is taken through a two-flop synchronizer and then used as a synchronous reset, so it acts with a fixed delay. If ``rst_n`` is first sampled low at clock edge n, the ``clk`` domain is reset at edges n+2 onwards. If it is first sampled high again at edge m, the domain leaves reset at edge m+2, which is the first edge at which a port can complete a transfer. One edge at which ``rst_n`` is sampled low is enough for a full reset. ``presetn`` acts the same way on ``pclk`` edges.

Port handshakes follow the synchronized reset. While the ``clk`` domain is in reset, ``cmd_ready``, ``act_tready``, ``wgt_tready`` and ``res_tvalid`` are low, and while the ``pclk`` domain is in reset, ``apb_pready`` is low. A transfer completed at edge n or n+1, before the synchronized reset acts, is accepted and then cleared by the reset with everything else.

A reset of one domain clears only that domain.

* ``rst_n`` empties both banks of both buffers, the load FIFOs and the command queue, stops a running pass, clears every accumulator, shadow register and sticky flag, and ends the result stream. Beats of a pass that was cut by the reset never appear after it, so a result packet that was cut has no ``res_tlast``. A load burst that was cut is lost. The stream sources share the engine's reset and restart with whole bursts. APB reads during the reset show ``STATUS.ENGINE_RESET`` set.
* ``presetn`` clears the APB state machine and abandons a flag clear that has not completed, which may or may not have taken effect. Passes, buffers, accumulators and every ``clk``-domain flag are left as they are. The status synchronizers into ``pclk`` are not reset, so the first read after ``presetn`` is released returns the true status. An access whose access phase is still held when the domain leaves reset is then carried out in full, as a new access whose setup phase is the first edge at which the domain is out of reset, so a read or a write other than to ``FLAGS`` completes one cycle later.

Ports
-----

Activation load port (AXI4-Stream)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``act_tdata``
     - 128
     - in
     - Eight activations of one step. Tile t takes bits 16t+15:16t.
   * - ``act_tvalid``
     - 1
     - in
     - Beat valid.
   * - ``act_tready``
     - 1
     - out
     - Beat accepted at an edge where ``act_tvalid`` and ``act_tready`` are both high.
   * - ``act_tlast``
     - 1
     - in
     - Last beat of a burst.
   * - ``act_tdest``
     - 1
     - in
     - Bank of the burst, taken from the burst's first beat.

Weight load port (AXI4-Stream)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``wgt_tdata``
     - 128
     - in
     - L weights of one step. Lane j takes bits 16j+15:16j. Bits 127:16L are ignored.
   * - ``wgt_tvalid``, ``wgt_tready``, ``wgt_tlast``, ``wgt_tdest``
     - 1 each
     - in, out, in, in
     - As for the activation port.

Command port (valid/ready)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``cmd_data``
     - 64
     - in
     - Command word (see Command word).
   * - ``cmd_valid``
     - 1
     - in
     - Command valid.
   * - ``cmd_ready``
     - 1
     - out
     - High while the command queue has a free entry and the ``clk`` domain is not in reset.

Result port (AXI4-Stream, no TREADY)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``res_tdata``
     - 256
     - out
     - Lane j of every tile for beat j. Tile t in bits 32t+31:32t.
   * - ``res_tvalid``
     - 1
     - out
     - Beat valid. The receiver always accepts.
   * - ``res_tlast``
     - 1
     - out
     - Beat L-1 of a pass.
   * - ``res_tuser``
     - 2
     - out
     - Bit 0 marks beat 0 of a pass. Bit 1 is the pass mode (1 for FP16).

``res_tdata``, ``res_tlast`` and ``res_tuser`` carry no meaning while ``res_tvalid`` is low.

APB4 slave (``pclk``)
~~~~~~~~~~~~~~~~~~~~~~

``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_prdata[31:0]``, ``apb_pready`` and ``apb_pslverr``, with the usual APB4 meaning. There is no ``PPROT``.

Test ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable. Also the test enable of every clock gate of the tiles' lanes, drains and operand registers. The SRAMs' clock gates have their test enable tied low and are closed while ``scan_mode`` is high.
   * - ``scan_mode``
     - 1
     - in
     - Test mode. While it is high the SRAMs are neither read nor written, so scan patterns never disturb the buffers.
   * - ``scan_in``
     - 17
     - in
     - Chain inputs. Chains 0 to 15 hold the ``clk`` domain (chain 2t and 2t+1 pass through tile t). Chain 16 holds the ``pclk`` domain.
   * - ``scan_out``
     - 17
     - out
     - Chain outputs. The scan flops have an inverting output, so a chain with an odd number of flops inverts.

In functional operation ``scan_en`` and ``scan_mode`` are held low.

Command word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``LENGTH``
     - Pass length K minus one (K = 1 to 256).
   * - 8
     - ``MODE``
     - 0 INT16, 1 FP16.
   * - 9
     - ``CLEAR``
     - The pass starts from zero accumulators.
   * - 10
     - ``ACT_BANK``
     - Activation bank read by the pass.
   * - 11
     - ``WGT_BANK``
     - Weight bank read by the pass.
   * - 12
     - ``ACT_RELEASE``
     - Empty the activation bank after the pass's last read.
   * - 13
     - ``WGT_RELEASE``
     - Empty the weight bank after the pass's last read.
   * - 63:14
     - reserved
     - Ignored. Write zero.

Buffers
-------

Each buffer has two banks of 256 words. Word k of an activation bank holds the eight activations of step k. Word k of a weight bank holds the L weights of step k. Each bank is either empty or loaded, and reset empties all four.

* A load burst writes the bank named by the first beat's ``TDEST``, from word 0 upward, one word per beat. Its ``TLAST`` beat makes the bank loaded and sets the bank's length to the number of beats written (1 to 256). A one-beat burst is allowed.
* A bank is written only while it is empty. Each load port has a four-entry FIFO. Beats of a burst into a loaded bank are accepted into the FIFO until it is full, and ``TREADY`` then stays low until a pass releases the bank. The FIFO keeps order, so a burst that waits holds back every later burst on its port.
* A pass waits at the head of the command queue until both of its banks are loaded. A pass whose command sets a release bit empties that bank after its last read. A pass that reuses loaded data leaves the bit clear.
* A bank is read only while it is loaded, so no SRAM is read and written in one cycle.

Bursts on each load port must arrive in the order of the passes that first read them. Otherwise a burst into a loaded bank can block a later burst that the head pass waits for, and the engine waits for good. ``STATUS`` shows which bank the head pass waits for.

Load timing
~~~~~~~~~~~

A beat accepted at edge a into an empty bank with an empty FIFO is written into the SRAM at edge a+1. The FIFO then writes one word per cycle. When a release empties a bank whose last read address was registered at edge r, the first write into it is at edge r+2. A pass can register its first read address at the same edge as the last write of its burst, so steady ping-pong loading runs without a gap between passes.

Passes
------

A pass of length K in bank pair (a, w) computes, for every tile t and lane j,

    acc[t][j] = acc[t][j] + sum over k = 0 .. K-1 of act[a][k][t] x wgt[w][k][j]

with the arithmetic below, starting from zero if ``CLEAR`` is set or if ``MODE`` differs from the mode of the lane's last pass. Lane accumulators keep their value between passes otherwise, so a pass without ``CLEAR`` continues the previous sum.

Sequencing and timing
~~~~~~~~~~~~~~~~~~~~~

The command queue holds two commands that have not started. A command accepted at edge c can start at edge c+1. A pass starts at the first edge s at which it is at the head of the queue, the previous pass has issued its last step, and both of its banks are loaded (counting a last write at edge s, and not counting a bank that the previous pass releases). It then issues one step per cycle. Step k's read address is registered at edge s+k, and the pass leaves the queue at edge s.

A pass with K < L first issues L - K idle steps, so step k is registered at edge s + L - K + k. This keeps the last steps of any two passes at least L cycles apart, which the drain needs.

For a step whose read address is registered at edge e:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - e
     - read address and step tags registered
   * - e+1
     - SRAM read
   * - e+2
     - feeder register (bank select)
   * - e+3
     - tile input register
   * - e+4 to e+8
     - decode, partial products, product, alignment, signed addend
   * - e+9
     - accumulator update

The latency from read address to accumulator update is 9 cycles in every tile and both modes, at both speed grades. If the last step of a pass is at edge e, the shadow registers take the accumulators at edge e+10, and result beat j (lane j) is driven from edge e+16+j (shadow 1, drain 4, tile output 1 and result register 1 cycle after the update). Beats 0 to L-1 of a pass are consecutive. With the engine idle and both banks loaded, a pass of length K >= L accepted at edge c drives beat 0 from edge c+K+16.

Arithmetic
~~~~~~~~~~

Accumulators are 80-bit two's complement. In INT16 mode bit 0 weighs 1, and in FP16 mode it weighs 2^-40. FP16 values have a sign bit (15), a biased exponent (14:10, bias 15) and a fraction (9:0).

* INT16: the product of the two signed operands is added exactly.
* FP16: an operand with exponent 0 is zero (subnormals are flushed). An operand with exponent 31 (infinity or NaN) makes the product zero, sets the lane's NaN flag and sets ``FLAGS.NAN_INPUT``. Otherwise the significands ma and mb (11 bits with the hidden bit) give M = ma x mb, and the product is M x 2^(ea+eb-50). In accumulator units the magnitude is M shifted left by ea+eb-10 (shift -8 to +50). A right shift drops the bits below the LSB, and the sign (the XOR of the input signs) is applied after that truncation.
* The sum saturates at 2^79-1 and -2^79, and a saturation sets ``FLAGS.ACC_SATURATED``.
* The lane's NaN flag belongs to the accumulator. It is cleared only when the accumulator starts from zero (``CLEAR``, a mode change, or reset), and it is carried into the result.

Results
~~~~~~~

At the last step of a pass every lane's accumulator and NaN flag are copied into its shadow register, and the drain converts one lane per cycle.

* FP16 pass: a set NaN flag gives 0x7E00. Otherwise the value (accumulator x 2^-40) is rounded to FP16 precision (11 significant bits) with round to nearest, ties to even. A rounded magnitude above 65504 gives +/-65504 (0x7BFF or 0xFBFF, never infinity) and sets ``FLAGS.RESULT_SATURATED``. A rounded magnitude below 2^-14, including zero, gives +0 (0x0000). The FP16 result sits in bits 15:0 of the tile's 32-bit slot, with bits 31:16 zero.
* INT16 pass: the accumulator saturated to signed 32 bits. A saturation sets ``FLAGS.RESULT_SATURATED``.

Register file
-------------

Registers are 32 bits wide at word addresses. ``apb_paddr[1:0]`` are ignored. Reads and writes take no wait state, except a write to ``FLAGS``, which holds ``apb_pready`` low until the clear handshake has returned to idle. With both clocks at their nominal periods this takes at most 10 ``pclk`` cycles: a write that finds the handshake idle takes six wait states, at either grade's ``clk`` period.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4D43_0703
     - Bits 31:16 0x4D43, bits 15:8 LANES (7), bits 7:0 the revision (3; 0x4D43_0702 in revision 2 and 0x4D43_0701 in revision 1).
   * - 0x004
     - ``STATUS``
     - RO
     - see below
     - Level status of the ``clk`` domain.
   * - 0x008
     - ``FLAGS``
     - RW1C
     - 0
     - Sticky flags. Writing 1 to a bit clears it.

An access to any other offset, and a write to ``ID`` or ``STATUS``, completes with ``apb_pslverr`` high, returns zero and changes nothing. Reserved bits read as zero.

STATUS
~~~~~~

Each bit is synchronized into ``pclk`` on its own through two flops, so a read shows the ``clk``-domain state of two to three ``pclk`` cycles before the read data is registered. The read data is registered at the edge that samples the setup phase. ``STATUS`` bits pass one ``clk`` register before their synchronizer, so a ``STATUS`` read shows the state of one ``clk`` cycle earlier still. Bits read together may come from different ``clk`` cycles. ``FLAGS`` reaches the register file the same way.

``QUEUE_COUNT`` differs between the revisions while it changes:

- From revision 2 the ``clk`` side sends the count as the queue's valid bits (00, 01 and 11 for 0, 1 and 2), in which one bit changes per step, and the ``pclk`` side turns them into the binary count after the second flop. A read therefore returns a count that the queue held in one of the two ``clk`` cycles around the sample. A reset of the ``clk`` domain empties a full queue in one cycle, so the code is then stepped from 11 through 10, which also reads as 2, to 00, one bit per cycle. In the two cycles after such a reset a read can thus return the count of one cycle earlier than at other times.
- In revision 1 both bits of the binary count cross as they are. From 1 to 2 or back both bits flip, so a read taken while the count changes can return 3, which the queue never holds, or 0 for a queue that held 1 or 2 on both sides of the sample.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - ``ENGINE_RESET``
     - The ``clk`` domain is in reset.
   * - 1
     - ``BUSY``
     - A command is queued, a pass is running or its results are still draining (until the last beat has been driven).
   * - 3:2
     - ``QUEUE_COUNT``
     - Commands waiting in the queue (0 to 2).
   * - 5:4
     - ``ACT_LOADED``
     - Activation banks 1 and 0 are loaded.
   * - 7:6
     - ``WGT_LOADED``
     - Weight banks 1 and 0 are loaded.
   * - 8
     - ``WAIT_ACT``
     - The head pass waits for its activation bank: the head pass's activation bank is empty. A bank whose last write is at the next edge counts as loaded, and one that a pass releases at the next edge as empty.
   * - 9
     - ``WAIT_WGT``
     - The head pass waits for its weight bank: the head pass's weight bank is empty. A bank whose last write is at the next edge counts as loaded, and one that a pass releases at the next edge as empty.
   * - 10
     - ``HEAD_ACT_BANK``
     - Activation bank of the head pass (0 with an empty queue).
   * - 11
     - ``HEAD_WGT_BANK``
     - Weight bank of the head pass (0 with an empty queue).

FLAGS
~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``NAN_INPUT``
     - an FP16 step had an operand with exponent 31
   * - 1
     - ``ACC_SATURATED``
     - an accumulator saturated
   * - 2
     - ``RESULT_SATURATED``
     - a drained result saturated
   * - 3
     - ``ACT_BURST_LONG``
     - an activation burst had more than 256 beats
   * - 4
     - ``WGT_BURST_LONG``
     - a weight burst had more than 256 beats
   * - 5
     - ``PASS_LONG``
     - a pass read a step beyond the length of a burst in its bank
   * - 6
     - ``PASS_DONE``
     - the result beat that carries ``res_tlast`` was driven (revision 3; reads 0 in revisions 1 and 2)

``PASS_DONE`` is set by the result beat that carries ``res_tlast``, with ``res_tvalid`` high. If that beat is driven from edge b (beat L-1 of a pass whose last step is at edge e, so b = e+16+L-1), the flag is set in the ``clk`` domain at edge b+1, as the other flags are set at the edge after their event, and reaches ``FLAGS`` through the same two-flop synchronizer. A set flag means that at least one pass has driven all its results since the flag was last cleared. It is cleared by writing 1 to bit 6 with ``apb_pstrb[0]`` high, and by ``rst_n``. ``presetn`` alone leaves it as it is, as it does the other flags. A pass cut by ``rst_n`` drives no ``res_tlast``, since ``res_tvalid`` is low from the reset on, and sets nothing. The flag exists because ``STATUS.BUSY`` stays high while passes follow one another, so without it the registers cannot show that a pass has ended.

A flag clear is carried into the ``clk`` domain by a four-phase request and acknowledge. The request rises at the ``pclk`` edge that samples the write's setup phase and passes two ``clk`` flops, and the ``clk`` edge after them clears the flags and raises the acknowledge. The acknowledge passes two ``pclk`` flops, and the ``pclk`` edge after them drops the request. The fall returns the same way, and the ``pclk`` edge that finds the acknowledge's fall through its two flops raises ``apb_pready``, so the write completes at the next edge. While three ``clk`` periods are shorter than one ``pclk`` period, that gives the six wait states above. A ``presetn`` that cuts a handshake drops the request but can leave the acknowledge high; a write that then finds it high through its two flops waits for it to fall before it raises the request. The ``clk`` side acts only on the request's rising edge, so a ``presetn`` that drops the request clears nothing. A write to ``FLAGS`` completes only after the whole handshake has returned to idle, so a second write that follows at once starts a handshake of its own and no clear is lost. Only bits in byte lanes enabled by ``apb_pstrb`` are cleared. A read that follows a completed clear shows the flags as cleared unless an event has set them again. A flag that is set in the same cycle as its clear arrives stays set. The ``clk`` side of the handshake is not reset by ``rst_n``, so a ``FLAGS`` write also completes while the ``clk`` domain is in reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A burst arrives for a bank that a queued or running pass reads
     - The bank is loaded, so the burst waits in the port's FIFO until a pass releases the bank. The passes read the old data, whatever the order of the command and the burst's first beat.
   * - A pass reuses a bank that the previous pass releases
     - The bank is empty after the release, so the pass waits for a new burst.
   * - A command arrives with the queue full
     - ``cmd_ready`` is low, and the command waits at the port.
   * - A flag is set in the cycle its clear arrives
     - The flag stays set.
   * - A ``FLAGS`` write follows another at once
     - The second write waits in its access phase until the first handshake ends. Both clears take effect.
   * - ``rst_n`` alone, in mid-traffic
     - The ``clk`` domain clears as above, ``FLAGS`` with it. APB accesses continue, and ``STATUS`` shows ``ENGINE_RESET``. A pass cut by the reset drives no further beat, so it does not set ``PASS_DONE``.
   * - ``presetn`` alone, in mid-traffic
     - Passes, loads and results continue unchanged. An APB access in progress completes after the reset ends.

Errors
------

* A burst of more than 256 beats: beats after the 256th are accepted and dropped, the bank is loaded with length 256 at ``TLAST``, and ``ACT_BURST_LONG`` or ``WGT_BURST_LONG`` is set. The dropped beats take no FIFO entry. The ``TLAST`` beat passes the FIFO without a write and makes the bank loaded at the edge at which it would have been written.
* A pass longer than the burst in one of its banks: the pass still takes K steps. For each step k at or beyond that bank's length, that buffer's operands are zero, and ``PASS_LONG`` is set.
* Reserved command bits and unused weight bits are ignored.
