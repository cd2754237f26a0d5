Nantwich-MAC engine documents
=============================

* `Nantwich-MAC engine specification <specification.rst>`_ describes the engine's units, arithmetic, pipeline, clocks, scan, floorplan, power and budgets.
* `Interface specification <interface.rst>`_ specifies the ports, registers, timing, arithmetic and the outcome where requests meet, fully enough to verify from.
* `Design review <design_review.rst>`_ lists the faults found in the architecture, their fixes and the runs that cover them.
* `Integration notes <integration.rst>`_ cover clocks, resets, traffic rules, scan, hand-off views and physical integration for the chip team.
