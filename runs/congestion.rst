Global-route overflow
=====================

The layout of run ``signoff_third`` routed clean in detailed routing, but its global route kept 141
overflowed gcell edges, 112 of them on M6. Every one lay in one column, x = 210 to 225 um, from y = 60 um
up to the north edge, along the east side of Hessian bank 9. The nets on those edges connected the
write-data registers of banks 8 and 9 with the bank pins and the crossbar:

.. code-block:: text

   _006330_ _169820_/C1@221,178 | _133410_/A@194,178 | u_hbank[8].u_sram.write_data_q[19]/QN@220,175
   _032528_ u_hbank[9].u_sram.u_macro/wd_in[101]@203,106 | _134126_/Y@221,174

Banks 8 and 9 face each other across a pair channel of 10 um, and the pin registers of both did not fit
in it. The macro plan had left 12 um unused between bank 9 and the pin channel of the east columns, so
the placer moved the spill there, and its wires crossed bank 9, where M4 is blocked and M6 is the only
horizontal layer. The pair channels now share the whole width of the row (12.22 um each), and the free
strip is gone.

With that, the remaining overflow lay in the lane rows, and most of it appeared only after repair, when
the incremental router's three passes left it. The route stage now routes from scratch after the repair
at global route, and the second placement pass, which places the scan nets, is routability-driven as the
first one is. The placer raises any density below 0.58 to what the padded cells need, so the script
now asks for 0.58 and, in the second pass, for the uniform density.

The nets of the last overflowed edges in the lane rows were the read data of the pose and gradient
banks at the south centre. They run 145 um east to the select that they share with the track table and
the bearing banks beside the east columns:

.. code-block:: text

   _014770_ u_pose.u_macro/rd_out[6]@95,22 | _140606_/B2@257,25
   _014857_ u_gradient.u_macro/rd_out[29]@120,13 | _140669_/B2@258,30

The pair now stands at the south just west of the east columns, which removed that overflow and 2,700
cells of buffers.

.. list-table::
   :header-rows: 1

   * - Layout
     - First global route
     - Global route before detailed routing
     - Setup WNS, SS, after the ECO round
     - Hold WNS, FF
     - Cells after layout
   * - ``signoff_third`` (commit 0b55857)
     - 141
     - 141
     - +13.9 ps
     - +8.1 ps
     - 138,048
   * - Pair channels share the row
     - 8
     - 33 (incremental)
     -
     -
     -
   * - Routed again from scratch after repair
     - 8
     - 14
     -
     -
     -
   * - Density 0.58, second pass routability-driven
     - 8
     - 4
     -
     -
     -
   * - Pose and gradient banks beside the east columns
     - 3
     - 2
     - +14.1 ps
     - +7.5 ps
     - 133,651

Two settings made it worse or changed nothing and were not kept. A routability target of 0.9 of the
capacity swelled cells until the density reached 0.69, and the overflow rose to 31 and 69 edges. A cap
of 0.75 on the routability density gave the same placement as before.

The two edges that remain lie at the pin edges of banks 4 and 8, over the macro, where M6 alone carries
horizontal wires and a gcell holds 7 tracks (8 are used). Both have free tracks, and detailed routing
routes them without a violation. They stay open.

Release layout
--------------

In the release 1.0 layout (run ``signoff_final``, commit ``3c85680``, which also hangs the SRAM clock pins
on their leaves), the first global route left 6 edges over the adjusted capacity, all with free tracks.
After timing repair the full global route of the route stage ran its extra iterations down to no
overflow, and its final congestion report shows no overflowed edge on any layer before detailed routing:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M6             1155162        511127           44.25%             0 /  0 /  0
   Total          6958436       2471410           35.52%             0 /  0 /  0

Detailed routing and the ECO round ended with no violation, and the sign-off command's routing and DRC
checks pass. The two edges listed above as open are closed in this layout.
