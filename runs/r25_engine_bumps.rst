R25: ground bumps over the SRAM column
======================================

After R24 the only open item of the top was its static drop on VSS, 2.74% at the activation SRAMs against the top's 2.0% share. The drop map put every hot spot in the SRAM column on the west edge, which draws most of the top's own current and whose nearest ground bumps stood 25 um east of the supply bumps, at x = 50 um, so 20 to 50 um away from the column. The bump map is the project's choice within the specification's 50 um array per rail, so the ground array was moved 25 um north of the supply array instead of east. Both rails now have bumps at x = 25 um, over the column.

The same layout was judged with ``signoff run signoff/mac_engine.toml --only power,ir`` (commit 9d7dd69 with the new ``[power]`` sources).

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 483 s
           fail drop/VSS: 2.5617 % (at most 2), 17.9 mV at g_wgt_bank[0].g_sram[3].u_sram.u_macro (36.04, 40.224)

.. list-table::
   :header-rows: 1

   * - Attempt
     - Drop on VSS
     - Record
   * - One M8 and M9 strap per rail, M5 straps every 4.32 um
     - 3.51%
     - R22
   * - Two M8 and M9 straps per rail
     - 3.04%
     - R22
   * - M5 straps every 2.16 um
     - 2.74%
     - R22, R24
   * - Ground bumps over the SRAM column
     - 2.56%
     - this run

The hot spot moved from the activation SRAMs to the weight bank 0 SRAMs. Their supply pins are reached only by M5 straps, because the SRAMs block M1 to M4, and the column's own cells sit in 14 um channels between the stacks. Three different attempts have missed the share, so the item stays open with its best figure. What would address the cause is a wider column with M5 and M6 straps between the stacks, which changes the floorplan and was not tried. The drop at the tiles stays under 2 mV.
