R27: the top's ECO stage on a routed layout
===========================================

The top has the tile's ECO round now (``make engine-eco``, ``flow/common/eco.tcl``), which ``make signoff`` runs after the top's first whole sign-off. It reads the hand-off layout in ``build/engine/final`` and sign-off's own SPEF for both corners, repairs setup, hold, slew, load and fanout, routes the changed nets again and writes a new GDS. It refuses a layout that the last sign-off run did not judge.

It was tried on the layout of R26 after a whole sign-off run of it, first as ``make signoff`` calls it and then with the hold limit raised to 15 ps (``ECO_HOLD_LIMIT=15``), so that the repair, the incremental route and the GDS merge all ran on the top:

.. code-block:: text

   before: setup 93.2 ps, hold 9.1 ps, 0 slew, load or fanout violations
   nothing to fix

   before: setup 93.2 ps, hold 9.1 ps, 0 slew, load or fanout violations
   [INFO RSZ-0046] Found 881 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1792 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   after: setup 86.3 ps, hold 16.8 ps, 4629 nets routed again

The round took half a minute, and the detailed route ended without a violation. The second layout was a trial and was not kept: the top was rebuilt afterwards (R28). The same whole run of R26's layout showed three other items. The drop passed on both rails and DRC passed with the new M8 and M9 mesh, ``levels`` failed because the tile's passing run predates the assertion change in the top's RTL, ``record`` because the setup slack moved from R24's, and ``electrical`` on one port:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 56 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[16]

The floorplan does not always buffer a port that a tie cell drives, and in R24 a repair buffer had happened to sit on that wire. The stitch script now puts a buffer at the pin of ``scan_out[16]`` whenever there is none.
