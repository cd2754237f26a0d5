R71: ECO 2, revision 3 in metal alone on release 2.1's routed top
===================================================================

Revision 3 adds ``FLAGS.PASS_DONE`` and ``ID`` 0x4D43_0703 (Interface specification, section Revisions) to release 2.1's routed top, with spare cells alone (specification, section Revision 3 in metal alone). The tile does not change. make rebuilt release 2.1's tile and top in the project's checkout, and both routed DEFs matched the released ones byte for byte (``mac_engine.def`` fadb75a76b841a4eb72f162b292a7954, ``mac_tile.def`` 143bcf440f788fb286442cde1736332d, ``make eco2-start-check``). The change was made on that top by ``make eco2-layout`` and judged by both ECO configurations in record runs, which wrote their rows of ``runs/signoff.csv``. The figures below are from those runs and from the project's checks on the same layout, against R70 (release 2.1, bf9042d); where a record run's report was lost with its machine, the figure is R72's on the same layout, as the sign-off section says. The commits are 4c42dd2 to e5867a4, and the record runs ran on the layout of 232c444.

The plan went through two reviews: rows E-1 to E-3 of the design review came with the plan, and rows E-4 to E-9 are the findings of a second reviewer, who read the specification, the Interface specification, the integration notes and the change's plan at gate level. Cases that the second review worked without a fault: the polarity of every existing net that the change reads, the flag and mask equations against the RTL for a set, a clear, a clear in the cycle of a set, a reset, a reset during a clear handshake and ``presetn`` alone, the ``ID`` and ``FLAGS`` read decode in the setup phase, during ``presetn`` and in the first cycle after it, the crossing and chain structure, the use of each cluster's cells, the set path's timing at 833.3 ps and the hold of the stage 1 to stage 2 connection.

The change
----------

.. list-table:: Spare cells used, by cluster and kind
   :header-rows: 1

   * - Cluster
     - Cells used
     - Left in the cluster
   * - spine 5
     - BUFx12
     - every other cell
   * - spine 6
     - NOR2x1, BUFx12
     - every other cell
   * - registers 9 (``clk``)
     - SDFHx1, OA21x2, AO22x1, INVx2
     - the second flop, three inverters and the other gates
   * - registers 10 (``clk``)
     - NOR2x1, AO21x1
     - both flops and the other gates
   * - registers 11 (``pclk``)
     - SDFHx1, BUFx4, NAND3x1, OA21x2, INVx2, NOR3x1, AO21x1
     - the second flop, three inverters, HB4xp67, NAND2, NOR2, AO22, XOR2
   * - registers 12 (``pclk``)
     - both SDFHx1
     - every gate

That is 14 gates and 4 flops, 18 of the top's 372 spare cells. No cell was added, removed, moved or resized (``eco/metal.tcl`` and sign-off's frozen check both counted 0 of 130,334). The stage takes about one minute, 3 s of it in the detailed route, and gives the same DEF on a second run.

Wiring
------

``make eco2-wiring`` compares the ECO'd DEF with release 2.1's. The cells, the pins and every supply shape are unchanged. The wires of 45 nets changed: the 14 new nets, the 30 existing nets that gained or lost a pin (the inputs that the new cells read, the old D nets of ``prdata[0]`` and ``prdata[6]``, the flops' QN nets and the tie nets that the used cells left) and one neighbour, ``net7680``, which the detailed router rerouted without a change of length. No clock net moved (E-5). Sign-off's frozen check counted the same 45 nets.

.. code-block:: text

   cells: 130334, added 0, removed 0, resized 0, moved 0
   pins: unchanged
   supply wiring: unchanged
   nets: 14 new, 0 removed, 31 with changed wiring
   layer   wire before   wire after   vias b/a           changed
   M2           51.5 um       72.0 um     0/0                   yes
   M3           72.9 um       82.7 um     0/0                   yes
   M4           30.5 um       77.6 um     0/0                   yes
   M5           39.6 um       68.7 um     0/0                   yes
   M6            8.1 um      376.5 um     0/0                   yes
   M7            0.0 um      150.8 um     0/0                   yes
   V1            0.0 um        0.0 um   205/218                 yes
   V2            0.0 um        0.0 um   158/182                 yes
   V3            0.0 um        0.0 um    24/62                  yes
   V4            0.0 um        0.0 um     6/26                  yes
   V5            0.0 um        0.0 um     4/18                  yes
   V6            0.0 um        0.0 um     0/22                  yes
   layers changed: M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   PASS def_compare

The changed nets hold 828.4 um of wire against 202.6 um before, so the change adds 625.8 um. Most of it is the set path: 130.9 um from ``res_tlast``'s flop to cluster 6 and 228.8 um from there to cluster 9, on M6 and M7, and the mask bit's 94.6 um from cluster 11 to cluster 9, of which 62 um on M7.

Masks that changed, and why:

* M1 and V1: each new connection lands on a cell pin through a via on M1's pin shape (13 new V1 cuts). The frozen check counts these vias as M1 changes, so M1 cannot be held, and the first frozen list, which held M1, failed on 39 such vias.
* M2 to M5 and V2 to V5: local connections in the clusters and to the existing nets.
* M6, V6 and M7: the three long nets. The router's layer assignment put them there, since the routing layers reach M7. Holding M6 and M7 would need a route limited to M5, which the router's incremental mode does not take on a routed database; it was not tried.
* V7, M8, V8 and M9 carry only the supply mesh and are unchanged, as the frozen check holds.

Thirteen of the kit's metal and via masks therefore change (M1 to M7, V1 to V6), and every base layer and four upper masks stay.

New paths
---------

From the ECO stage's report (``build/eco2/final/paths.txt``), with the flow's extraction, at 833.3 ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
     - Setup at SS
     - Hold at FF
   * - ``u_result.res_tlast`` to the flag (set)
     - flop QN, BUFx12 (spine 5), 126 um, NOR2x1 and BUFx12 (spine 6), 229 um, AO22x1, INVx2 (registers 9): 281.7 ps from clock to D
     - +459.3 ps
     - +59.8 ps at the flag's D, through its own feedback
   * - mask bit 6 to the flag (clear)
     - flop QN, 95 um, OA21x2, AO22x1, INVx2; bounded by one ``clk`` period
     - +582.7 ps
     - not checked (stable while the request is high)
   * - the flag to synchronizer stage 1
     - flop QN, 39 um; bounded by one ``clk`` period
     - +696.4 ps
     - not checked (first stage)
   * - stage 1 to stage 2
     - flop QN to D, 0.5 um, one leaf of ``pclk``
     - +4879.0 ps
     - +16.0 ps
   * - stage 2 to ``prdata[6]``
     - flop QN, 53 um, AO21x1
     - +4791.9 ps
     - +55.7 ps
   * - ``apb_pwdata[6]`` to mask bit 6
     - BUFx4, NAND3x1, OA21x2, INVx2
     - +2102.6 ps (from ``apb_paddr[11]``)
     - +20.8 ps
   * - ``apb_pwrite`` to ``prdata[0]``
     - input buffer, NOR2x1, AO21x1
     - +2073.2 ps (from ``apb_paddr[11]``)
     - +20.5 ps
   * - ``apb_pwrite`` to ``prdata[6]``
     - input buffer, NOR3x1, AO21x1
     - +2067.3 ps (from ``apb_paddr[11]``)
     - +24.4 ps

No new path ends below +5 ps at FF, so the HB4xp67 cells stay unused.

Equivalence
-----------

The direct proof of the ECO'd netlist against revision 3's RTL ran out of its search budget after 448 s with no relation between the registers: four of them sit under spare names, two holding their register's complement (``tools/log_excerpts.rst``). ``make eco2-equivalence`` proves it in two steps instead, each in about 20 s: the copy with the four flops renamed by ``eco/registers.map`` against revision 3's RTL, and the ECO'd netlist against the copy. The copy against release 2.1's RTL differs at ``apb_prdata[0]`` (``make eco2-equivalence-fails``). Sign-off's own equiv (against revision 3's synthesis) and rtl checks passed in both configurations without help.

Sign-off and the project's checks against R70
---------------------------------------------

Both record runs gave SIGNOFF PASS (31 checks passed each; antenna, rebuilt and faults not applicable) and wrote the rows of ``runs/signoff.csv`` in commit ba421b9. The machine that ran them was replaced before their reports were copied out, so this table takes the setup, hold, power and wire figures from those rows and every other figure from the release run R72, which rebuilt the same layout from ba421b9 and gave the same rows to the last digit (R72's record check, 19 of 19 within its bars).

.. list-table::
   :header-rows: 1

   * - Figure
     - R70, 937.5 ps
     - R71, 937.5 ps
     - R70, 833.3 ps
     - R71, 833.3 ps
   * - Top setup slack at SS (sign-off)
     - +178.7 ps
     - +179.1 ps
     - +74.5 ps
     - +74.9 ps
   * - Top hold slack at FF (sign-off)
     - +8.9 ps
     - +8.9 ps
     - +8.9 ps
     - +8.9 ps
   * - Worst setup path
     - ``act_tdest`` to ``u_act_load.write_enable[0]``
     - the same
     - the same
     - the same
   * - Flat timing, setup at SS / hold at FF (project's check)
     - not run
     - +157.1 / +9.1 ps
     - +52.9 / +9.1 ps
     - +52.9 / +9.1 ps
   * - Clock arrival, mean / skew, the top's own flops (sign-off)
     - 383.5 / 19.3 ps
     - 383.5 / 19.3 ps
     - 383.5 / 19.3 ps
     - 383.5 / 19.3 ps
   * - Insertion / skew, flat (project's check)
     - same tree
     - same tree
     - 423.8 / 34.7 ps
     - 423.8 / 34.7 ps
   * - Power at TT, workload (SRAMs counted twice)
     - 157.4 mW
     - 157.4 mW
     - 173.3 mW
     - 173.3 mW
   * - Static IR drop, top, worst rail
     - 1.12%
     - 1.12%
     - 1.20%
     - 1.20%
   * - Static IR drop across the levels (tile 4, VSS)
     - 1.14%
     - 1.14%
     - 1.27%
     - 1.27%
   * - Routed wire
     - 242,902 um
     - 243,528 um
     - 242,902 um
     - 243,528 um
   * - Mutants caught, design's bench, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - Frozen: cells added, removed, moved, resized / nets rerouted
     - (no frozen table)
     - 0, 0, 0, 0 / 45
     - (no frozen table)
     - 0, 0, 0, 0 / 45

The change moved the top's worst setup slack by +0.4 ps at both grades, within the extraction's noise on the 45 rerouted nets and none of them on the worst path; hold, the clock tree, power (157.445 and 173.341 mW in both records) and the drops did not move. The wire grew by 626 um, the set path's long nets.

The project's checks on the ECO'd top, at 833.3 ps, from R72:

.. code-block:: text

   PASS setup func slow: WNS 52.9 ps, TNS 0.0 ps, worst path u_tile_7/last_mode$_SDFFE_PP0P_/QN -> u_tile_7/gen_lane[2].u_lane.acc[46]$_SDFF_PP0_/D
   PASS hold func fast: WNS 9.1 ps, TNS 0.0 ps, worst path scan_in[16] -> spare_reset_14_flop_0/SI
   PASS insertion func slow: 423.8 ps at u_tile_7/gen_lane[1].u_lane.product[0]$_DFF_P_/CLK over 32643 clock pins (limit 595 ps)
   PASS skew func slow: 34.7 ps, from 389.1 ps at u_feeder.feed_act[120]$_DFFE_PP_/CLK to 423.8 ps at u_tile_7/gen_lane[1].u_lane.product[0]$_DFF_P_/CLK (limit 100 ps)
   PASS vt_mix mac_engine: SLVT 1355 of 16463 standard cells = 8.2% (limit 32%), LVT 15108, RVT 0, excluded 11059 fill, 9152 tap, 93642 decap
   spares: 14 complete clusters of 20, 42.0 um2, 2.23% of the function's 1882.0 um2 and 0.14% of the rows
   floorplan top: PASS (0 faults)
   PASS scan_shift mac_engine: 17 chains, 32723 flops, longest 2041
   PASS latency: 16 of 16 tile and mode pairs at 9 cycles
   PASS ir_hierarchy: worst VSS at u_tile_4, 8.89 mV = 1.27% (budget 3%)
   PASS lef_pins: 717 pins and the size (429.408 x 211.68 um) are equal

At 937.5 ps the flat check's function-mode runs, started with ``CLOCK_PERIOD_PS=937.5`` in their environment, gave +157.1 / +9.1 ps (R71, and the same on R72's layout) and ``make ir-hierarchy`` on the 937.5 ps runs 7.96 mV, 1.14% (R72). The set path's setup slack at 937.5 ps is the 833.3 ps figure plus the 104.2 ps of longer period, +563.5 ps; the path is ``clk`` to ``clk`` in one cycle and its delays do not depend on the period.

What the runs found
-------------------

* The first make rules of the ECO sat in a file read before the top's, so their target names lost the top's name. The ECO's rules on the top now sit in ``flow/engine_eco2.mk``, read after ``flow/engine.mk``.
* The direct equivalence proof was inconclusive, as above.
* The first frozen list held M1 and failed on the new connections' V1 vias.
* The ECO's design files had 13 bench runs with ``test=pass_done`` on its own, and the sign-off command takes at most 12. ``pass_done`` now runs after ``reset_apb`` in one entry.
* CI's run of the ECO configuration's function checks failed at coverage and mutants: the top's extra bench (``tests/engine``) compares all of ``FLAGS`` after its passes and read 0x46 on revision 3 against 0x06. Its copy now expects ``PASS_DONE`` once a pass has ended (``eco/tests_engine.patch``). The first record runs of both configurations failed the same way and were stopped and run again.
* The simulator's build of the patched bench with Verilator took about 45 minutes on the loaded machine. CI runs revision 3's bench with the project's simulator, and the sign-off command builds its own.

What was not run
----------------

* The gate-level crossing check runs the locked crossing bench on the ECO'd netlist with revision 3 (``make crossing-check-gates``, 4000 reads, 0 failed). Its probes force the status synchronizers' first stages alone, not the new first stage ``spare_registers_12_flop_0``, and the locked bench reads no ``FLAGS``. The late first stage of ``PASS_DONE`` is checked at RTL only (``make eco2-crossing-check``).
* No mask set or silicon exists, so the claim that the change is made in metal alone rests on the frozen check of the DEF and GDS.
* No second change was tried on the ECO'd top, and the clusters used here no longer serve their regions (the floorplan check's report above).
