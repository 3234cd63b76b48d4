Engine 2, first layout
======================

Engine 2 went through the layout flow unchanged (``make flow-ci NUM_THREADS=6``) on commit ``3f4c23f``,
in the frozen outline, with the floorplan, macro places, pin sides and scan settings of release 1.0. It
routed with no router DRC marker and met setup and hold at every checked corner. Only the flow's own
checks ran (``check-route``, ``check-floorplan`` and the early sign-off on the placed DEF). The sign-off
command's full run was not part of this record.

.. code-block:: text

   floorplan setup_ss_ps=-52.6 tns_ss_ps=-150.6 hold_ss_ps=-20.6 hold_ff_ps=-16.0 cells=107094 slvt_pct=6.5 cell_area_um2=14662.4
   place setup_ss_ps=14.2 tns_ss_ps=0.0 hold_ss_ps=18.8 hold_ff_ps=-5.9 cells=122477 slvt_pct=8.5 cell_area_um2=17057.2
   cts setup_ss_ps=8.0 tns_ss_ps=0.0 hold_ss_ps=17.5 hold_ff_ps=5.1 cells=132008 slvt_pct=9.2 cell_area_um2=17985.9
   route setup_ss_ps=16.3 tns_ss_ps=0.0 hold_ss_ps=22.6 hold_ff_ps=6.9 cells=133288 slvt_pct=10.3 cell_area_um2=18157.5
   finish setup_ss_ps=16.1 tns_ss_ps=0.0 hold_ss_ps=22.6 hold_ff_ps=6.9 cells=133290 slvt_pct=10.3 cell_area_um2=18157.7

   PASS router_drc: 0 markers in eco_drc.rpt
   PASS setup_slack: 16.1 ps at SS
   PASS hold_slack_ss: 22.6 ps at SS
   PASS hold_slack_ff: 6.9 ps at FF
   PASS utilization: 62.69% of the core at the floorplan (at least 62 - 1 in the frozen outline)
   PASS scan chains: 16 chains, lengths 1177 1177 1177 1177 1177 1177 1177 1177 1177 1177 1177 1177 1177 1177 1168 118
   SIGNOFF PARTIAL iue (not signed off): 5 passed  (early run on the placed DEF)

``runs/engine2_layout.png`` is the picture of this layout, drawn with ``flow/picture.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``signoff_final``)
     - Engine 2, first layout
   * - Synthesized cells
     - 114,423
     - 108,088
   * - Placed and routed cells
     - 133,501
     - 133,290
   * - Cell area
     - 16,803.4 um2
     - 18,157.7 um2
   * - Setup WNS at SS after routing
     - +15.3 ps
     - +16.1 ps
   * - Hold WNS at SS and FF
     - +7.9 ps (worst)
     - +22.6 and +6.9 ps
   * - Global-route overflow before detailed routing
     - 1 edge (the same flow on commit ``6c9020f``)
     - 42 edges
   * - Scan flops in the 15 clk chains
     - 1,450 to 1,458 a chain
     - 1,168 to 1,177 a chain
   * - SLVT share
     - 9.5%
     - 10.3%

The engine has more registers (the 32-entry register files, the streamer's window and the return tree)
but a much smaller ROM, so the cell count is about the same and the cell area 8% larger. The global
router left 42 overflowing edges where release 1.0 left one, and the detailed router cleared them all.
The clean build of the second sign-off run (commit ``3ce6632``) gave the same layout figures, and its
global-route log shows what the 42 edges are. Each exceeds the adjusted capacity by one track, and
every one still has free tracks, so the overflow lies inside the reserve that the layer adjustments
keep for the detailed router. The log puts 1 of them on M2, 6 on M4 and 35 on M6 (usage 33.2%, 46.6%
and 49.1% of those layers), and names the tightest area at (68.4, 180.1) to (70.7, 182.4) um, filled to
115% of what detailed routing can fill. The log lines are kept with the router's other excerpts in
tools/.

The congestion report is written after the first of the flow's two global routes, which ended with 30
such edges. It lists 41 horizontal entries, 40 of them one track over and one two, and 21 of them lie
between x = 200 and 260 um and y = 100 and 180 um. Which logic crowds that area was not examined.
Not run on this layout: the sign-off command's extracted timing at every
corner, power grid and IR drop, DRC and LVS, equivalence of the routed netlist, and the bench on the
netlist.
