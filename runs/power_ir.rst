Power and static drop
=====================

The trial sign-off run on the layout before the grid change read 3.80% of drop on VDD and 3.97% on
VSS at SS, against 3% per rail, with the worst points at the pose and gradient banks::

   FAIL  ir           0 of 2 items passed, 2519 s
           fail drop/VDD: 3.8021 % (at most 3), 24 mV at u_gradient.u_macro (119.956, 34.128)
           fail drop/VSS: 3.9721 % (at most 3), 25 mV at u_pose.u_macro (99.08, 32.016)

Sign-off feeds each rail from its M9 straps, so the drop lies below M9. The router's own drop analysis
of that layout, with the straps as sources and its default activity, compared grid variants. Its
absolute figures are far above sign-off's, because the default activity is high, so only the ratios
were used. M6 holds most of the routing overflow and was left as it was.

.. list-table::
   :header-rows: 1

   * - Grid
     - Mean drop
     - Worst drop
   * - As built (M5 0.12 um, M7 at 21.6 um, M8 and M9 at 24 um)
     - 20.6 mV
     - 140 mV
   * - M8 and M9 at 12 um
     - 15.7 mV
     - 130 mV
   * - M7 at 10.8 um, M8 and M9 at 12 um
     - 9.8 mV
     - 113 mV
   * - M5 0.216 um, M7 at 5.4 um, M8 and M9 at 12 um (kept)
     - 5.4 mV
     - 79 mV

The run ``power_second`` judged the layout of ``signoff_second``, which has the kept grid, with
``signoff run signoff/iue.toml --only power,ir`` at commit ``640e4ba`` (``patience = 3``). The
activity run of the workload on the final netlist took about 40 minutes::

   PASS  power        4 of 4 items passed, 2519 s
   PASS  ir           2 of 2 items passed, 2821 s
           drop/VDD: 1.3598 % (at most 3), 8.57 mV at clkbuf_4_3__f_clk (63.504, 159.57)
           drop/VSS: 1.5486 % (at most 3), 9.76 mV at clkbuf_4_3__f_clk (63.504, 159.3)
   figures: power_mw=146.91

Of the 146.9 mW at SS, the SRAMs take 108.2 mW from their Liberty views and the locked figures
(3 mW for each 256 x 128 bank, 2 mW for each other macro), the clock 7.3 mW and leakage 3.9 mW. The SRAM views are typical only, so both figures are estimates, and the
activity comes from a run without cell delays, which leaves glitch power out.

The whole run ``signoff_third`` on the next layout, which differs only in the clock tree's leaf
buffers, gave 1.4716% on VDD and 1.4213% on VSS (9.27 and 8.95 mV), and 146.9 mW.
