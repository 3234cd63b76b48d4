Release 2.2 layout
==================

Release 2.2 is a new layout of the RTL in ``rtl/``, which now holds the iteration interrupt that release
2.1 carried as ECO 1 in metal, and four repairs: the crossbar and the front end issue a write only with
a valid request, and the microprogram keeps an inactive track's values out of every FMA, takes the prior
error with the sign of the scalar part of the relative quaternion, and reports a NaN of the prior in
phase 2 without reading its ignored row 96. The flow, its settings, the outline, the pins and the spare
groups are release 2.1's base, unchanged. Run ``release22_layout`` is ``make flow-ci NUM_THREADS=8`` in
the working checkout, and the clean clone of commit ``3964122`` that ``make signoff`` built for
``release22_signoff`` gave the same netlist and DEF, byte for byte.

ECO 1's scripts and patches stay in ``eco/iteration_irq`` and run at commit ``8d49d3a``. The layout no
longer needs them, and neither the build nor CI reads them. The testbench's patch for the interrupt moved
to ``tests/irq/bench.patch``, because the locked testbench still expects release 2.0's ``IRQ_ENABLE`` and
``CYCLES_LAST`` and so fails the ``registers`` and ``backpressure`` runs on the new RTL.

Synthesis gives 107,515 cells and 17,769 registers. The ROM grew by about 115 words to 4,019 at 4 lanes,
and the interrupt's logic is now synthesized with the rest, so the count lies 170 above the patched RTL's
107,345 of release 2.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 base (``spare_base``)
     - Release 2.2 (``release22_layout``)
   * - Cells at synthesis
     - 107,094 (107,345 with ECO 1's RTL)
     - 107,515
   * - Setup at SS, flow
     - +15.4 ps
     - +13.7 ps
   * - Hold at SS and FF, flow
     - +10.0 ps at FF
     - +27.4 ps at SS, +10.2 ps at FF
   * - Placed cells
     - 131,864
     - 133,250
   * - Cell area
     - 18,049.8 um2
     - 18,194.3 um2
   * - Spare cells
     - 862 in 39 groups
     - 862 in 39 groups (0.65% of the placed cells)
   * - Utilization at the floorplan
     - 62.69%
     - 62.75%
   * - Global-route overflow before detailed routing
     - 2 edges on M4
     - 8 edges (1 on M2, 6 on M4, 1 on M6), none short of tracks
   * - Router violations after detailed routing
     - 0
     - 0

The stage figures of the flow log (``build/flow/figures.txt``):

.. code-block:: text

   floorplan setup_ss_ps=-55.8 tns_ss_ps=-621.6 hold_ss_ps=-20.6 hold_ff_ps=-16.0 cells=107496
   place setup_ss_ps=9.8 tns_ss_ps=0.0 hold_ss_ps=15.0 hold_ff_ps=-5.8 cells=121873
   cts setup_ss_ps=17.0 tns_ss_ps=0.0 hold_ss_ps=17.3 hold_ff_ps=5.0 cells=130636
   route setup_ss_ps=14.1 tns_ss_ps=0.0 hold_ss_ps=20.8 hold_ff_ps=7.2 cells=132761
   eco setup_ss_ps=14.1 tns_ss_ps=0.0 hold_ss_ps=27.4 hold_ff_ps=10.2 cells=133250
   finish setup_ss_ps=13.7 tns_ss_ps=0.0 hold_ss_ps=27.4 hold_ff_ps=10.2 cells=133250

``make check-route`` passes on the finished block: legal placement, no unrouted net, both supplies
connected, 0 markers in the router's last report, setup +13.7 ps at SS, hold +27.4 ps at SS and +10.2 ps
at FF. ``make check-floorplan`` passes with 62.75% at the floorplan in the frozen outline, and the early
sign-off run passes lock, placement, exceptions, constrained and sdc.

Hand-off views
--------------

Run ``release22_views`` is ``make views``, ``make views-read`` and ``make handoff-reports`` on this layout.
The views now carry four constraint files that stand alone (``iue_func_ss.sdc``, ``iue_func_ff.sdc``,
``iue_shift_ss.sdc``, ``iue_shift_ff.sdc``), each with the block's mean clock arrival at its corner as a
number. ``make views-read`` reads each of them in the timer with nothing of the sign-off command loaded,
after the sign-off constraints, which must fail there, have failed:

.. code-block:: text

   read_views_sdc func SS: calls outside SDC: at_mean_arrival (line 40), at_mean_arrival (line 41), if (line 17), info (line 17), source (line 3)
   read_views_sdc func SS: worst slack setup 13.7 ps, hold 27.4 ps
   read_views_sdc shift SS: worst slack setup 2538.1 ps, hold 27.4 ps
   read_views_sdc func FF: worst slack setup 255.0 ps, hold 10.2 ps
   read_views_sdc shift FF: worst slack setup 2737.5 ps, hold 10.2 ps

The comparison of the Liberty models with flat timing fails at SS. Every port group matches within 1.13 ps
except the setup of the stream inputs, where the model gives ``m_axis_tready`` 11.79 ps less slack than
the flat netlist (342.38 against 354.17 ps, limit 2.0 ps). The FF model matches within 0.39 ps.

.. code-block:: text

   stream_in max        342.38     354.17   -11.79  FAIL
   views_timing_diff_ps SS 11.79 limit 2.0 FAIL
   views_timing_diff_ps FF 0.39 limit 2.0 PASS

In the flat netlist that input reaches the output FIFO's count through ten cells, among them a chain of
four full adders, and its worst endpoint is ``u_stream_out.fifo_count[3]``. Counted from the ``clk`` pin,
the model's setup arc for it is 144.5 ps at the read-back's slews, and the flat path gives 132.7 ps. The
cause was not found in this run. The model is therefore pessimistic on that port, and the integration
notes tell you to time it flat where its slack is short. The cause and the repaired models are in
``runs/release22_views_timing.rst``.

.. list-table::
   :header-rows: 1

   * - Hand-off figure
     - Release 2.1 (``eco1_views``)
     - Release 2.2 (``release22_views``)
   * - Mean arrival of ``clk`` at SS and FF
     - 301.7 and 175.7 ps
     - 305.4 and 177.9 ps
   * - ``lite_clk`` offset at SS and FF
     - 5.0 and 2.4 ps
     - 10.2 and 5.2 ps (limit 30)
   * - Port latency window at SS
     - 239.9 to 353.9 ps
     - 256.6 to 354.2 ps
   * - Port latency window at FF
     - 153.1 to 217.5 ps
     - 160.8 to 213.9 ps
   * - Models against flat timing
     - 0.46 ps at SS, 0.26 ps at FF
     - 11.79 ps at SS (miss), 0.39 ps at FF
   * - Register fanout
     - 24
     - 24 (limit 24)
   * - FMA stage share of the setup budget
     - 82.2% to 97.3%
     - 73.8% to 97.9%
   * - SLVT share
     - 11.0%
     - 11.8%
   * - Pivot path
     - 12 cycles
     - 12 cycles

The first views of this layout stopped at ``make views``, because the stamp rule of the views named
``VIEW_FLOW`` before the Makefile set it. It is now set beside the flow's other folders.
