Port buffers and the fanout limit
=================================

Run ``signoff_first`` failed the electrical check on 60 ports that reached logic with no buffer,
and the project's fanout check found four registers with 25 loads, one of them the scan link into
the next flop. The constraints set no fanout limit, so repair never looked at those nets.

The functional constraints now set a fanout limit of 24, and placement buffers every port before
the electrical repair. Run ``flow_final`` is ``make flow-ci`` in a clean clone of the commit that
adds this record.

The port buffering put 211 buffers (BUFx3) on the inputs and 189 on the outputs, and the project's
fanout check then read:

.. code-block:: text

   register_fanout_max 24 limit 24 PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_first``
     - ``flow_final``
   * - Synthesized cells
     - 89,973
     - 92,943
   * - Routed cells
     - 112,437
     - 113,044
   * - Die
     - 298.134 x 186.300 um
     - 298.782 x 186.840 um
   * - Setup WNS at SS (router, extracted)
     - +13.3 ps
     - +20.7 ps
   * - Hold WNS at FF (router, extracted)
     - +5.7 ps
     - +6.3 ps
   * - Overflow before detailed routing
     - 27 edges
     - 65 edges
   * - Router DRC markers
     - 0
     - 0
   * - Largest register fanout
     - 25
     - 24
   * - SLVT share
     - 10.0%
     - 10.7%

The port buffers have not been through a sign-off run yet, so the electrical item stays listed
until one passes. Overflow rose from 27 to 65 edges with the 400 port buffers beside the south and
west pins, and detailed routing still ends without a marker.

The own checks on the same layout: the FMA stages now lie at 73.7% to 92.2% of the setup budget in
every lane (65.8% to 94.0% on the earlier layout, whose normalize stage was under the floor), and
``lite_clk`` still arrives 90.7 ps after the mean of ``clk`` at SS and 54.2 ps at FF, against 30 ps.

.. code-block:: text

   stage_share_pct min 73.7 max 92.2 limits 70 to 100 (wires extracted) PASS
   lite_clk_offset_ps SS 90.7 limit 30 FAIL
   lite_clk_offset_ps FF 54.2 limit 30 FAIL
