First synthesis and outline
===========================

The first synthesis of the full RTL (eight lanes) set the outline. Synthesis ran on the slow corner
with LVT, RVT and SLVT and kept every register of the RTL.

.. code-block:: text

   cells 126916
   registers 21980
   area 38877.821

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Synthesis
   * - Cells
     - 80,000
     - 126,916
   * - Standard-cell area
     - 12,000 um2
     - 17,551 um2
   * - Macro area (LEF)
     - 21,780 um2
     - 21,780 um2
   * - SLVT share
     - at most 32%
     - 7.9%
   * - Die at 62% and 1.6:1
     - 295 x 185 um
     - 321.408 x 200.880 um
   * - Core
     -
     - 319.248 x 198.720 um
   * - Pair channel of the north row
     - 10 um
     - 10.06 um

The larger outline gives the macro plan room, so the north row keeps its 10 um channels and the
east columns their 8 um. The cell count is above the 110,000 synthesized cells at which sign-off
is known to fit this machine on ASAP7, so a whole sign-off run may run out of memory. That was not
tried. Registers make up 17% of the cells, and the eight FMA lanes carry the largest operators.

The macro plan of the design review places three bearing banks in the east columns and accounts
for 18 macros. The block has four bearing banks, so the fourth bearing bank takes the place of the
pose bank in the third column, and the pose bank stands at the centre, facing the gradient bank
across an 8 um channel. This change of the floorplan still needs its review.

Lane count
----------

At eight lanes the block came to 126,916 cells, far above the planned 80,000 and above the size at
which a whole sign-off run is known to fit this machine. The same RTL synthesized at four lanes gave
79,522 cells, the count nearest the plan, so ``LANES`` is now 4 in ``iue_pkg``. Four lanes lie inside
the accepted range of four to ten.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Note
   * - 8
     - 126,916
     - first synthesis, above
   * - 4
     - 79,522
     - chosen
   * - 4
     - 86,291
     - synthesis of run ``route_4lanes``, with the RTL as it stood then

The outline follows the synthesized area at 62% and 1.6:1, so it shrank with the lane count. At
86,291 cells the floorplan stage measured 11,642 um2 of cells and 21,780 um2 of macros, which gives a
die of 296.622 x 185.220 um and a core of 294.462 x 183.060 um. The north row still holds its five
pairs with 10.06 um pair channels, and the east columns keep their 8 um channels from x = 220.32 um.
