R24: whole sign-off of the top, open on the ground drop
=======================================================

The top of R23 (commit 9d7dd69, RTL frozen at 5f6c6c9) was judged whole with ``signoff run signoff/mac_engine.toml --record``, after the tile's passing run of R15. The verdict is SIGNOFF OPEN: 28 checks pass, and the only failing item is the static drop on VSS, which stands in signoff/pending. equiv, rtl, structure, gatesim and levels, which failed in R22, now pass.

Report lines::

    OPEN  ir           1 of 2 items passed, 703 s
            fail drop/VSS: 2.7436 % (at most 2), 19.2 mV at g_act_bank[0].u_sram.u_macro (9.44, 147.744)
    PASS  drc          3 of 3 items passed, 1899 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN mac_engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R22
     - R24
   * - Setup slack at SS
     - +96.9 ps
     - +115.5 ps
   * - Hold slack at FF
     - +4.0 ps
     - +7.4 ps
   * - Power on the workload, tiles included
     - 156.4 mW
     - 156.4 mW
   * - Static drop, VDD and VSS
     - met, 2.74%
     - met, 2.74%
   * - Failing checks
     - ir, equiv, rtl, gatesim, levels, record
     - ir

The slack check times the tiles by their Liberty views and the SRAMs by their typical-only views with a 10% derate, so paths through the SRAMs are estimates. The flat timing of R23 covers the paths inside the tiles.
