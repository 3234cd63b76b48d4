Hand-off views read back
========================

The run ``handoff_views`` wrote the hand-off views from a snapshot of the final layout (138,048 placed
cells, the layout that ``signoff_third`` judged) and read each of them once as an integrator would. It ran
``make views``, ``make views-read`` and ``make handoff-reports`` with four threads on that snapshot. Every
figure here will change when the layout is closed and these targets are run on it again.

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
two monitor cells in the keep-out and four buffers outside it, and routed six nets on M2 to M7:

.. code-block:: text

   net          segments layers             keep-out_layers over_block  verdict
   block_clk           9 M1,M2,M3,M4,M5     -                       0  PASS
   monitor_in         13 M1,M2,M3,M4,M5     M1,M2,M3                0  PASS
   monitor_out         7 M1,M2,M3,M4        M1,M2                   0  PASS
   across_mid         34 M1,M2,M3,M4,M5,M6  -                       0  PASS
   placement legal, routing violations 0

``check_placement`` reports both monitor cells as overlapping the block (DPL-0005), because the abstract's
outline is the whole rectangle and the kit's technology LEF has no OVERLAP layer. The script judges
overlaps itself and allows them only for cells wholly inside the keep-out.

In OpenSTA, each Liberty model was read under a top that instantiates ``iue`` with the same ports, and
the block's netlist with its SPEF was timed alone, both under one top constraint file that times the
ports from the clock at the pins. The worst setup and hold slack of each port group agreed within
0.73 ps at SS and 0.37 ps at FF. One path of the model at SS:

.. code-block:: text

   Startpoint: u_iue (rising edge-triggered flip-flop clocked by clk)
   Endpoint: m_axis_tdata[77] (output port clocked by clk)
      6.26   54.14  580.12  585.06 ^ u_iue/m_axis_tdata[77] (iue)
                            -95.56   slack (VIOLATED)

The slack is negative because the top gives its port registers no clock latency, while the block counts
its budgets from its mean clock arrival (276.4 ps at SS). The comparison derives the latency window that
holds every budget: 230.1 to 382.0 ps at SS and 145.5 to 205.6 ps at FF. The integration notes give it.

The models' delay arcs carry no derate. With the top's 5% derate kept off the instance, the output
arcs came out 20 to 29 ps optimistic against flat timing, so the derate now applies to the instance.

The SPEF against the netlist left 18 drivers unannotated, all of them outputs of full adders that drive
no load (``_119084_/CON``, say). No net with a load lacks parasitics.

Hand-off reports
----------------

``make handoff-reports`` wrote its reports into ``build/handoff``. The drop came from the project's record,
since no sign-off ir folder was given. Run on the ir folder that ``signoff_third`` left, the script gave
the same 1.472% and 1.421%.

.. code-block:: text

   register_fanout_max 24 limit 24 PASS
   stage_share_pct min 79.5 max 98.4 limits 70 to 100 (wires read from SPEF) PASS
   fma_latency_cycles 4 (every lane: 4, RTL FMA_LATENCY 4) limit 8 PASS
   slvt_share_pct 11.5 limit 32 PASS
   pivot_path_cycles 12 limit 24 PASS
   lite_clk_offset_ps SS -2.7 limit 30 PASS
   lite_clk_offset_ps FF -2.2 limit 30 PASS
   ir_drop_pct VDD 1.472 limit 3 PASS
   ir_drop_pct VSS 1.421 limit 3 PASS
   6 passed, 0 failed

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

- DRC and LVS of the GDS at a top. Only the sign-off checks of ``signoff_third`` judged the layout.
- Shift-mode timing at a top. The Liberty models cover the functional mode only.
- Power and antenna data in the views. The abstract carries no antenna values, and the kit has no antenna
  rules.
- A real monitor. The read-back placed two standard cells in the keep-out and did not route their supplies.
- Every figure on an SRAM path, which rests on typical-only SRAM views and is an estimate.
