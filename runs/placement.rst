Placement and clock tree
========================

Placement ran on the first synthesized netlist with scan flops swapped in after the floorplan and
16 chains stitched by location after the first global placement (15 chains of 1,450 to 1,458
clk flops and one chain of 118 lite_clk flops).

.. code-block:: text

   place setup_ss_ps=-4.9 tns_ss_ps=-19.8 hold_ss_ps=-9.0 hold_ff_ps=-9.1 cells=146477 slvt_pct=7.0
   cts setup_ss_ps=4.1 tns_ss_ps=0.0 hold_ss_ps=10.5 hold_ff_ps=5.1 cells=154065 slvt_pct=8.3
   Insertion delay at SS: clk 323.7 ps, lite_clk 324.7 ps

The setup WNS after placement is -4.9 ps at SS, inside the near-term goal of -47 ps. The lite_clk
tree alone came to 182 ps, so six buffers at its root bring it to the 324 ps of the clk tree.
Repair and scan added 18% to the cell area between synthesis and the clock tree.

The SRAM clock pins are taken off the clock nets before the tree is built and then joined to the
leaf whose driver is nearest the macro pin. That leaf can come from another branch than the
wrapper's own registers. At u_hbank[2] the macro is clocked 34 ps after its write-data register,
which shows up as the hold misses at the macro data pins described in the routing record.
