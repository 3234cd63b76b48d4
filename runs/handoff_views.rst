Hand-off views read back
========================

The hand-off views below are those of the release 2.0 layout (commit ``3ce6632``, 133,290 placed cells,
the layout that ``engine2_signoff`` judged), each read once as an integrator would. ``make signoff`` ran
``make views``, ``make views-read`` and ``make handoff-reports`` in the clean checkout of that run, the last
on the ir folder of the sign-off run. The same targets gave release 1.0's figures in the run
``handoff_views`` (commit ``3c85680``, 133,501 placed cells, judged by ``signoff_final``); where they
differ, both are given.

Abstract
--------

The router's abstract does not serve the SoC as written. Its default abstract grows the block's own
shapes, so it leaves gaps over the block and still obstructs parts of the keep-out on M1 to M4. With
``-bloat_occupied_layers`` it covers each layer whole, the keep-out included. ``flow/views.tcl`` now
writes the covering abstract and replaces its obstructions by the die less the keep-out on M1 to M4 and
the implant layers, with the keep-out taken from the layout's placement blockage.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Obstruction rectangles, M1 to M9
     - Block outside the keep-out
     - Keep-out, M1 to M4
     - Views check
   * - Default (shapes grown)
     - 17,932
     - not covered on any layer
     - obstructed
     - FAIL
   * - Every occupied layer closed
     - 9
     - covered
     - obstructed
     - FAIL
   * - Keep-out opened (delivered)
     - 13
     - covered
     - open
     - PASS

``make views`` runs ``scripts/check_views.py`` on the closed abstract, which must fail, and then on the
delivered views. The check compares the abstract with the DEF pin by pin and reads both Liberty files:

.. code-block:: text

   check_views: OBS M1: 1 rects, block covered, keep-out obstructed FAIL
   check_views: 264 signal pins on the south edge, 0 off it
   check_views: 148 signal pins on the west edge, 0 off it
   check_views: VDD USE POWER, 41 shapes on M8 M9
   check_views: VSS USE GROUND, 42 shapes on M8 M9
   check_views: OBS M1: 2 rects, block covered, keep-out open PASS
   check_views: iue_ss.lib cell iue at 0.63 V, 412 pins, 210 setup, 210 hold and 378 clock-to-output arcs, SRAM caveat present
   check_views: iue_ff.lib cell iue at 0.77 V, 412 pins, 210 setup, 210 hold and 378 clock-to-output arcs, SRAM caveat present

What was read
-------------

In KLayout, the abstract and the GDS were read side by side. The GDS has the one top cell ``iue`` of the
LEF's size, its pin shapes and labels on M4, M5, M8 and M9 equal the LEF's, and the keep-out holds
shapes on M5 to M9 and V5 to V8 only. The four SRAM masters are empty cells, because the kit has no
layout of them.

In the router, a top of 351.216 x 235.440 um placed the block at (21.6, 21.6) um from the abstract,
two monitor cells in the keep-out and buffers outside it, and routed its nets:

.. code-block:: text

   net          segments layers             keep-out_layers over_block  verdict
   block_clk           9 M1,M2,M3,M4,M5     -                       0  PASS
   block_irq           6 M1,M2,M3,M4        -                       0  PASS
   monitor_in         13 M1,M2,M3,M4,M5     M1,M2,M3                0  PASS
   monitor_mid         7 M1,M2,M3           M1,M2,M3                0  PASS
   monitor_out         7 M1,M2,M3,M4        M1,M2                   0  PASS
   across_mid         34 M1,M2,M3,M4,M5,M6  -                       0  PASS
   placement legal, routing violations 0

``check_placement`` reports both monitor cells as overlapping the block (DPL-0005), because the abstract's
outline is the whole rectangle and the kit's technology LEF has no OVERLAP layer. The script judges
overlaps itself and allows them only for cells wholly inside the keep-out.

In OpenSTA, each Liberty model was read under a top that instantiates ``iue`` with the same ports, and
the block's netlist with its SPEF was timed alone, both under one top constraint file that times the
ports from the clock at the pins. The worst setup and hold slack of each port group agreed within
1.17 ps at SS and 0.27 ps at FF (1.07 and 0.41 ps in release 1.0). The SS comparison:

.. code-block:: text

   group              model_ps    flat_ps  diff_ps  verdict
   stream_in max        397.16     398.33    -1.17  PASS
   stream_in min       -225.85    -225.91     0.06  PASS
   stream_out max       -58.95     -58.57    -0.38  PASS
   stream_out min       395.06     394.99     0.07  PASS
   lite_in max         1024.40    1025.04    -0.64  PASS
   lite_in min         -248.67    -247.65    -1.02  PASS
   lite_out max         453.81     454.25    -0.44  PASS
   lite_out min         404.51     404.43     0.08  PASS
   irq max              -66.68     -66.10    -0.58  PASS
   irq min              428.10     428.05     0.05  PASS
   rst_n max            661.36     661.42    -0.06  PASS
   rst_n min           -214.16    -214.18     0.02  PASS
   lite_rst_n max      1236.69    1236.71    -0.02  PASS
   lite_rst_n min      -225.67    -225.61    -0.06  PASS
   soc_port_latency_ps SS from 247.7 to 395.0
   views_timing_diff_ps SS 1.17 limit 2.0 PASS
   soc_port_latency_ps FF from 154.7 to 212.9
   views_timing_diff_ps FF 0.27 limit 2.0 PASS

The worst model path at SS ends at the interrupt output:

.. code-block:: text

   Endpoint: irq (output port clocked by clk)
                         506.18   data arrival time
                         -66.68   slack (VIOLATED)

The slack is negative because the top gives its port registers no clock latency, while the block counts
its budgets from its mean clock arrival (293.0 ps at SS). The comparison derives the latency window that
holds every budget: 247.7 to 395.0 ps at SS and 154.7 to 212.9 ps at FF (231.1 to 351.4 and 145.9 to
201.6 ps in release 1.0). The integration notes give it.

The models' delay arcs carry no derate. With the top's 5% derate kept off the instance, the output
arcs of release 1.0's models came out 20 to 29 ps optimistic against flat timing, so the derate now
applies to the instance. That comparison was not repeated on release 2.0's models.

The SPEF against the netlist left 33 drivers unannotated at each corner (19 in release 1.0), the same
33 at SS and FF: 31 carry outputs and 2 sum outputs of full adders, each on a net that nothing else in
the delivered netlist names, so none drives a load (for example ``_122154_/CON``, ``_132536_/SN``). No
net with a load lacks parasitics, and no driver is partly annotated.

Hand-off reports
----------------

``make handoff-reports`` wrote its reports into ``build/handoff``, with the drop read from the ir folder of
``engine2_signoff``.

.. code-block:: text

   clk           SS      17646     274.5     293.0     386.8     112.3
   clk SRAM      SS         19     264.1     295.4     341.7      77.6
   lite_clk      SS        118     295.4     296.7     299.2       3.8
   lite_clk_offset_ps SS 3.7 limit 30 PASS
   clk           FF      17646     159.8     170.3     249.0      89.2
   clk SRAM      FF         19     155.1     183.8     231.7      76.6
   lite_clk      FF        118     170.8     172.5     175.1       4.2
   lite_clk_offset_ps FF 2.2 limit 30 PASS
   register_fanout_max 23 limit 24 PASS
   source: sign-off ir folder /work/so-e2/build/signoff/iue/ir
   ir_drop_pct VDD 1.671 limit 3 PASS
   ir_drop_pct VSS 1.427 limit 3 PASS
   pivot_path_cycles 12 limit 24 PASS
   stage_share_pct min 85.5 max 97.7 limits 70 to 100 (wires read from SPEF) PASS
   fma_latency_cycles 4 (every lane: 4, RTL FMA_LATENCY 4) limit 8 PASS
   slvt_share_pct 10.3 limit 32 PASS

The full fanout list holds 19,780 register outputs (16,395 in release 1.0). The clock of engine 2 reaches
17,646 sinks against 14,261, and its spread at SS is 112.3 ps against 78.8 ps.

Checks seen to fail
-------------------

Each new check was run once on a bad input and failed: the views check on the closed and on the default
abstract, the KLayout and router read-backs on the closed abstract (no open region on M1), the timing
comparison with the FF model against flat timing at SS (295.91 ps apart), the SPEF count on a SPEF without
the net of ``u_csr.s_axil_rresp[0]``, and the drop report on a missing folder and on a file without
figures. These runs were made on release 1.0's views and not repeated on release 2.0's, except the views
check on the closed abstract, which ``make views`` runs every time.

Not checked
-----------

- DRC and LVS of the GDS at a top. Only the sign-off checks of ``engine2_signoff`` judged the layout.
- Shift-mode timing at a top. The Liberty models cover the functional mode only.
- Power and antenna data in the views. The abstract carries no antenna values, and the kit has no antenna
  rules.
- A real monitor. The read-back placed two standard cells in the keep-out and did not route their supplies.
- Every figure on an SRAM path, which rests on typical-only SRAM views and is an estimate.

Release 2.1
-----------

Run ``eco1_views`` rebuilt the views from release 2.1's layout (the spare-cell base with the second version
of ECO 1, commit ``9a8eac2``, 131,864 placed cells) in the working checkout: ``make views VIEW_FLOW=build/eco``,
then ``make views-read`` and ``make handoff-reports`` with the variables that ``make signoff`` passes for the
ECO. The drop came from the ir folder of the whole run ``eco1_signoff``, whose layout differs from this one
only by the two inverters of the iteration event and their wires. Every step passed.

.. code-block:: text

   check_views: 9 views expected in build/eco/views, 0 missing
   soc_port_latency_ps SS from 239.9 to 353.9
   views_timing_diff_ps SS 0.46 limit 2.0 PASS
   soc_port_latency_ps FF from 153.1 to 217.5
   views_timing_diff_ps FF 0.26 limit 2.0 PASS
   lite_clk_offset_ps SS 5.0 limit 30 PASS
   lite_clk_offset_ps FF 2.4 limit 30 PASS
   register_fanout_max 24 limit 24 PASS
   ir_drop_pct VDD 1.372 limit 3 PASS
   ir_drop_pct VSS 1.333 limit 3 PASS
   pivot_path_cycles 12 limit 24 PASS
   stage_share_pct min 82.2 max 97.3 limits 70 to 100 (wires read from SPEF) PASS
   fma_latency_cycles 4 (every lane: 4, RTL FMA_LATENCY 4) limit 8 PASS
   slvt_share_pct 11.0 limit 32 PASS

The read-back top placed and routed the abstract with no violation, the monitor cells in the keep-out
included. The port latency window moved by up to 41 ps against release 2.0's, because the base was placed
anew and its clock tree is about 9 ps later at SS, so a top balanced to release 2.0 must be balanced again. The
register fanout of 24, at its limit, is on lane operand registers (``g_lane[2]`` ``operand_b[3]`` and
``g_lane[3]`` ``mul_subtract``) of the new placement, not on a net of the ECO.
