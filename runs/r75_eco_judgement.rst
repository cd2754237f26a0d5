R75: the ECO round judges the timing that sign-off judges, and repairs the top's hold
=====================================================================================

Commits 43255a4 (the round's judgement, its agreement check and bad inputs), b1b664f (a rebuilt hand-off layout is repaired again) and df1830d (tools notes); the broadcast report's fix (below) follows in the record's commit and changes no layout. The machine was new, so both levels were first rebuilt from these sources in this project's checkout at the fixed eight threads. The tile's routed DEF and views and the top's routed DEF before the round came out byte for byte as in R74 (the top's sign-off before the round read +54.09 / +4.53 ps at 833.3 ps, R74's figures); a comment change in ``cts.tcl`` and ``mac_tile.sdc`` rebuilt both again with the same digests. Then the mended round ran on both levels, and the four configurations judged the result with ``--record``. This is not a release run (section What was not run).

The cause
---------

Until this run the round read ``FLOW_SDC`` before sign-off's parasitics, as the flow's variant of function mode (``scan_en`` and ``scan_mode`` free), and no shift mode. The port budgets take their reference pin from the registers' clock arrivals at the moment the SDC is read (``at_mean_arrival``), so the pin was ranked on arrivals without wires. On the top, the router's session in that order read hold at FF as +9.37 ps where sign-off reads +4.53 ps, and hold at SS as +26.55 ps against +25.63 ps (``tools/log_excerpts.rst``). With its hold limit at 5 ps it therefore repaired nothing.

Mending the order in the router's own session was not enough. One mode at one corner in a session of its own, parasitics first, ``SIGNOFF_MODE`` set, as sign-off reads them, the router read on the top:

.. list-table::
   :header-rows: 1

   * - Figure at 833.3 ps
     - Sign-off
     - Router
     - Cause of the difference
   * - Function setup at SS
     - +54.09 ps
     - +53.73 ps
     - internal path, timers
   * - Function hold at SS
     - +25.63 ps
     - +23.52 ps
     - reference pin: another register ranked nearest the mean
   * - Function setup at FF
     - +189.86 ps
     - +170.98 ps
     - output ``res_tvalid``: the reference pin's capture arrival taken early with reconvergence credit, where sign-off takes it late
   * - Function hold at FF
     - +4.53 ps
     - +4.50 ps
     -
   * - Shift setup at SS
     - +283.38 ps
     - +281.57 ps
     - reference pin, on ``rst_n``'s bounded path

About 1,770 of the top's registers lie within a fraction of a picosecond of the mean clock arrival, and near-tied candidates differ by about 2 ps in their early arrival at SS (``u_result.res_tdata[105]``, sign-off's pick: 370.60 ps early and 422.09 ps late; ``u_wgt_load.entry_data[198]``, the router's: 368.69 and 423.99 ps, midpoints 0.004 ps apart). The router's helper counts the SRAMs' clock pins among the registers, which sign-off's does not, and the two timers' midpoints differ at the level of 0.01 ps, so each picks another pin. OpenROAD, which sign-off runs, read all eight figures of the top within 0.28 ps and the tile's within 0.01 ps in the same order.

The mended round
----------------

* ``flow/common/eco_judge.tcl``: OpenROAD judges each of sign-off's modes (function with ``SIGNOFF_MODE=func``, shift with the shift constraints) at SS and FF, each in a session of its own, on the hand-off DEF with sign-off's parasitics read before the SDC and again after it.
* ``scripts/eco_agreement.py`` compares that judgement with sign-off's figures of the same mode and corner (``scripts/signoff_slacks.py``) and stops the stage when one differs by more than 0.5 ps, is missing, or can't be read.
* ``flow/common/eco.tcl``: the router repairs, in one session with each mode and corner as a mode of its own (one scene each), parasitics before and after each SDC, shift mode read first, and the scenes already read on ideal clocks while another is read, so that each keeps its own corner's reference pin; its readings were those of the table. The round decides on the judgement, reports the router's reading beside it, and aims the repair further by the largest amount by which the router reads higher than the judgement (0 ps here).
* ``make tile-eco-order-fails`` and ``engine-eco-order-fails``: the judgement with each SDC read before the parasitics and without ``SIGNOFF_MODE`` must fail the check. It does: on the tile 6 of 8 figures differ (setup at FF by 4.12 ps), on the top 5 of 8 (shift setup at SS by 8.87 ps). Both are steps of ``make signoff``. ``make check-scripts-selftest`` adds four bad inputs of the two scripts (a hold 0.6 ps off, a missing figure, an unread line, a report without a figure), each failing as it should.
* A final stage run again after a round restored the routed layout byte for byte, which gave the round's stamp its old inputs, so the repair was skipped and the hand-off lost it (seen in this run). The final stage now drops the round's stamp.

Agreement and repair, at 833.3 ps
---------------------------------

.. code-block:: text

   tile: agreement: 8 figures within 0.5 ps of sign-off's  (largest gap 0.00 ps)
   tile: before: setup 26.3 ps, hold 8.7 ps, 0 slew, load or fanout violations
   tile: nothing to fix
   top:  agreement: 8 figures within 0.5 ps of sign-off's  (largest gap 0.27 ps, hold at SS)
   top:  before: setup 54.1 ps, hold 4.5 ps, 0 slew, load or fanout violations
   top:  aims: setup 0.00 ps, hold 10.00 ps on the router's reading
   top:  after: setup 49.1 ps, hold 11.9 ps (router), 1773 nets routed again

The top's repair aimed at the flow's 10 ps hold margin: 10 buffers from the electrical repair and 626 hold buffers, among them on the load ports (``wgt_tdata``, ``act_tdata``, ``wgt_tvalid``), 30.2 um2 of cells (1,862.6 to 1,892.8 um2), routed with 0 violations. The tile's layout is unchanged.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mac_tile-1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mac_engine-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mac_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first run of the top's two configurations beside the tile's failed power, ir, levels and goals with "there is no file build/signoff/mac_tile-1200/report.json": the tile's runs, started at the same time, had emptied their folders, which the top's configurations read for the tiles. The top's pair ran again after the tile's had finished, and that run is the one above.

.. list-table::
   :header-rows: 1

   * - Figure
     - R74
     - R75, 833.3 ps
     - R75, 937.5 ps
   * - Tile power (target)
     - 11.278 / 10.035 mW
     - 11.278 mW (11.35)
     - 10.035 mW (10.10)
   * - Tile setup at SS / hold at FF
     - +26.3 / +8.7 ps
     - +26.3 / +8.7 ps
     - +130.5 / +8.7 ps
   * - Top power, SRAM estimates counted (target)
     - 153.3 / 139.7 mW
     - 153.2 mW (156.0)
     - 139.6 mW (141.7)
   * - Top setup at SS / hold at FF, function and shift
     - +54.1 / +4.5 ps
     - +53.8 / +11.9 ps
     - +158.0 / +11.9 ps
   * - Top's own registers, clock latency / skew
     - 396.3 / 24.4 ps
     - 396.9 / 24.3 ps
     - same tree
   * - Top's static IR drop, worst rail
     - 1.02% / 0.96%
     - 1.02%
     - 0.96%
   * - Top's cell area
     - 1,862.6 um2
     - 1,892.8 um2
     - same layout
   * - Mutants caught, top, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - same

The top's rows of ``runs/signoff.csv`` are R75's; the tile's rows were written again with R74's values.

The project's checks
--------------------

``make -k checks`` and the steps after it (``scripts/ci_steps.sh``, 11 of 11 passed, then 5 of 6 with the broadcast report failing, below) on these layouts at 833.3 ps:

.. code-block:: text

   PASS setup func slow: WNS 23.6 ps, TNS 0.0 ps, worst path u_tile_2/gen_lane[0].u_lane.partial_carry_5$_DFF_P_/QN -> u_tile_2/gen_lane[0].u_lane.product[33]$_DFF_P_/D
   PASS hold func fast: WNS 8.6 ps, TNS 0.0 ps, worst path u_tile_5/gen_lane[5].u_lane.addend_low[71]$_DFF_P_/QN -> u_tile_5/gen_lane[5].u_lane.acc[63]$_SDFF_PP0_/SI
   PASS setup shift slow: WNS 295.0 ps, TNS 0.0 ps, worst path rst_n -> u_reset_sync.stage1$_DFF_P_/D
   PASS hold shift fast: WNS 8.6 ps, TNS 0.0 ps, worst path u_tile_5/gen_lane[5].u_lane.addend_low[71]$_DFF_P_/QN -> u_tile_5/gen_lane[5].u_lane.acc[63]$_SDFF_PP0_/SI
   PASS insertion func slow: 448.0 ps at g_wgt_bank[1].g_sram[0].u_sram.u_macro/clk over 32252 clock pins (limit 595 ps)
   PASS skew func slow: 49.0 ps, from 399.0 ps at u_tile_2/gen_lane[0].u_lane.decode_shift[3]$_DFF_P_/CLK to 448.0 ps at g_wgt_bank[1].g_sram[0].u_sram.u_macro/clk (limit 100 ps)
   PASS vt_mix mac_tile: SLVT 586 of 22771 standard cells = 2.6% (limit 32%)
   PASS vt_mix mac_engine: SLVT 558 of 15876 standard cells = 3.5% (limit 32%)
   PASS utilization: 57.75% (target 58% +/- 0.5 point)
   PASS channels: widest plain channel 11.392 um (limit 12 um, tile 79.328 x 79.328 um, 6 channels)
   PASS scan_shift mac_tile: 2 chains, 3810 flops, longest 1905
   PASS scan_shift mac_engine: 17 chains, 32335 flops, longest 2016
   PASS latency: 16 of 16 tile and mode pairs at 9 cycles
   PASS ir_hierarchy: worst VSS at u_tile_4, 8.35 mV = 1.19% (budget 3%)
   idle_power: 11.57 mW without the SRAM estimates (28.0 mW), 39.57 mW with them, over 3336 ns

The flat check's hold miss of R74 (-4.3 ps on ``wgt_tdata[53]`` into a weight FIFO entry) is gone: the worst hold is now inside a tile. The floorplan check, the checks' self-tests with the four new bad inputs, the equivalence of both routed netlists with their RTL, ``make idle-power`` and its bad input, the worst-path report, the three pictures and the engine floorplan's limits passed. The top's picture in ``doc/images`` is this run's; the tile's is unchanged.

On the ECO'd top the gate-level crossing check and its two bad inputs, the hand-off views and the bump trial passed. The broadcast report failed: its register count could not read release 3.0's tile reference, where each 16-bit word of ``wgt_in`` is its own register behind its clock gate and the reference names it as a part select (``.Q(wgt_in[15:0])``). The count now reads a part select of the register's width and fails on one of another width (a new bad input of ``make broadcast-report-broken``); with it the report passes at both levels, 112 ``wgt_in`` bits in 112 flops, at most one per bit. Whether R74's steps ran the report is not on record.

What was not run
----------------

* ``make signoff`` from a clean checkout with the release bars; the four configurations ran with ``--record`` in this checkout, and the steps after them one by one. The RTL crossing check, the bench and the model tests were not run again: their inputs are R74's.
* A repair aimed at the release's +5 ps alone rather than the flow's 10 ps margin, which would have taken fewer hold buffers.
