Hand-off views read back
========================

The run ``handoff_views`` wrote the hand-off views from the release 1.0 layout (commit ``3c85680``,
133,501 placed cells, the layout that ``signoff_final`` judged) and read each of them once as an
integrator would. ``make signoff`` ran ``make views``, ``make views-read`` and ``make handoff-reports``
in the same clean checkout, the last on the ir folder of the sign-off run. An earlier run of these
targets on a snapshot of the layout of ``signoff_third`` gave the first figures; the ones below replace
them.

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
   block_irq           7 M1,M2,M3,M4        -                       0  PASS
   monitor_in         13 M1,M2,M3,M4,M5     M1,M2,M3                0  PASS
   monitor_mid         7 M1,M2,M3           M1,M2,M3                0  PASS
   monitor_out         7 M1,M2,M3,M4        M1,M2                   0  PASS
   across_mid         27 M1,M2,M3,M4,M5,M6  -                       0  PASS
   placement legal, routing violations 0

``check_placement`` reports both monitor cells as overlapping the block (DPL-0005), because the abstract's
outline is the whole rectangle and the kit's technology LEF has no OVERLAP layer. The script judges
overlaps itself and allows them only for cells wholly inside the keep-out.

In OpenSTA, each Liberty model was read under a top that instantiates ``iue`` with the same ports, and
the block's netlist with its SPEF was timed alone, both under one top constraint file that times the
ports from the clock at the pins. The worst setup and hold slack of each port group agreed within
1.07 ps at SS and 0.41 ps at FF:

.. code-block:: text

   group              model_ps    flat_ps  diff_ps  verdict
   stream_in max        350.34     351.41    -1.07  PASS
   stream_in min       -207.72    -207.76     0.04  PASS
   stream_out max      -101.58    -101.09    -0.49  PASS
   stream_out min       373.41     373.35     0.06  PASS
   lite_in max         1073.72    1074.11    -0.39  PASS
   lite_in min         -231.73    -231.09    -0.64  PASS
   soc_port_latency_ps SS from 231.1 to 351.4
   views_timing_diff_ps SS 1.07 limit 2.0 PASS
   soc_port_latency_ps FF from 145.9 to 201.6
   views_timing_diff_ps FF 0.41 limit 2.0 PASS

The worst model path at SS ends at a stream output:

.. code-block:: text

                        -591.08   data arrival time
                        -101.58   slack (VIOLATED)

The slack is negative because the top gives its port registers no clock latency, while the block counts
its budgets from its mean clock arrival (278.8 ps at SS). The comparison derives the latency window that
holds every budget: 231.1 to 351.4 ps at SS and 145.9 to 201.6 ps at FF. The integration notes give it.

The models' delay arcs carry no derate. With the top's 5% derate kept off the instance, the output
arcs came out 20 to 29 ps optimistic against flat timing, so the derate now applies to the instance.

The SPEF against the netlist left 19 drivers unannotated at each corner, all of them outputs of full adders
and one adder's sum that drive no load (``_119084_/CON``, ``_212261_/SN``). No net with a load lacks
parasitics, and no driver is partly annotated.

Hand-off reports
----------------

``make handoff-reports`` wrote its reports into ``build/handoff``, with the drop read from the ir folder of
``signoff_final``.

.. code-block:: text

   clk           SS      14261     260.4     278.8     339.3      78.8
   clk SRAM      SS         19     243.9     271.2     298.8      54.9
   lite_clk      SS        118     277.0     278.5     280.8       3.8
   lite_clk_offset_ps SS -0.2 limit 30 PASS
   clk           FF      14261     152.0     161.3     194.3      42.3
   clk SRAM      FF         19     142.9     162.0     184.8      41.8
   lite_clk      FF        118     160.4     161.9     164.0       3.7
   lite_clk_offset_ps FF 0.6 limit 30 PASS
   register_fanout_max 24 limit 24 PASS
   source: sign-off ir folder /work/release/build/signoff/iue/ir
   ir_drop_pct VDD 1.370 limit 3 PASS
   ir_drop_pct VSS 1.331 limit 3 PASS
   pivot_path_cycles 12 limit 24 PASS
   stage_share_pct min 76.1 max 98.2 limits 70 to 100 (wires read from SPEF) PASS
   fma_latency_cycles 4 (every lane: 4, RTL FMA_LATENCY 4) limit 8 PASS
   slvt_share_pct 9.5 limit 32 PASS

The full fanout list holds 16,395 register outputs.

Checks seen to fail
-------------------

Each new check was run once on a bad input and failed: the views check on the closed and on the default
abstract, the KLayout and router read-backs on the closed abstract (no open region on M1), the timing
comparison with the FF model against flat timing at SS (295.91 ps apart), the SPEF count on a SPEF without
the net of ``u_csr.s_axil_rresp[0]``, and the drop report on a missing folder and on a file without
figures.

Not checked
-----------

- DRC and LVS of the GDS at a top. Only the sign-off checks of ``signoff_final`` judged the layout.
- Shift-mode timing at a top. The Liberty models cover the functional mode only.
- Power and antenna data in the views. The abstract carries no antenna values, and the kit has no antenna
  rules.
- A real monitor. The read-back placed two standard cells in the keep-out and did not route their supplies.
- Every figure on an SRAM path, which rests on typical-only SRAM views and is an estimate.
