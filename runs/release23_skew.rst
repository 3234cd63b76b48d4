Release 2.3 clock-pin skew tolerance
====================================

Run ``release23_skew`` measures the skew that release 2.3 tolerates between the rising edges at its
``clk`` and ``lite_clk`` pins, for the Clocks section of the integration notes. It is one command on the
working tree at commit ``6b2c2d9``:

.. code-block:: text

   make -f scripts/checks.mk cross-domain-slack SKEW_CORNERS="ss tt ff" \
     SKEW_SPEF_DIR=<release23_signoff build>/signoff/iue/parasitics \
     CHECK_NETLIST=<release23_signoff build>/flow/final/iue.v CHECKS_BUILD=<own log folder>

Inputs
------

- The parasitics that the sign-off command extracted in ``release23_signoff`` (``SS.spef``, ``TT.spef``
  and ``FF.spef``). The command writes the same file for all three corners (one MD5,
  ``5014b0b702c89866f92a95f35ed201b4``), so the corners differ only in their cell libraries.
- The netlist of that run's layout (``build/flow/final/iue.v``, MD5 ``0e204cf5fe84243767ef8726146db17e``,
  the same as the working build of ``release23_layout``).
- ``constraints/iue_func.sdc``, which is unchanged between commit ``df4a06b`` and ``6b2c2d9``.

``make`` runs ``scripts/cross_domain_slack.tcl`` once for each corner, each in a session of its own with
that corner's libraries alone. It reads the worst setup and hold path in each direction between the two
clocks, with propagated clocks, and fails when a direction has no path. All three sessions ended in PASS;
the three corners took 8 min 42 s together.

Result
------

The figures as printed, in ps:

.. code-block:: text

   cross_domain_slack SS: clk to lite_clk setup slack 137.1 ps
   cross_domain_slack SS: clk to lite_clk hold slack 86.0 ps
   cross_domain_slack SS: lite_clk to clk setup slack 303.2 ps
   cross_domain_slack SS: lite_clk to clk hold slack 104.0 ps
   lite_clk_skew_ps SS late 86.0 early 104.0
   cross_domain_slack TT: clk to lite_clk setup slack 393.5 ps
   cross_domain_slack TT: clk to lite_clk hold slack 52.9 ps
   cross_domain_slack TT: lite_clk to clk setup slack 502.9 ps
   cross_domain_slack TT: lite_clk to clk hold slack 65.1 ps
   lite_clk_skew_ps TT late 52.9 early 65.1
   cross_domain_slack FF: clk to lite_clk setup slack 532.4 ps
   cross_domain_slack FF: clk to lite_clk hold slack 33.1 ps
   cross_domain_slack FF: lite_clk to clk setup slack 611.7 ps
   cross_domain_slack FF: lite_clk to clk hold slack 39.6 ps
   lite_clk_skew_ps FF late 33.1 early 39.6

A ``lite_clk`` pin edge that comes late takes from the hold of ``clk`` to ``lite_clk`` paths and from the
setup of ``lite_clk`` to ``clk`` paths; one that comes early takes from the other two. At every corner the
hold slack binds in both directions.

.. list-table:: Tolerated skew between the clock pins
   :header-rows: 1

   * - Corner
     - ``lite_clk`` late, release 2.3
     - ``lite_clk`` early, release 2.3
     - ``lite_clk`` late, release 2.2
     - ``lite_clk`` early, release 2.2
   * - SS
     - 86.0
     - 104.0
     - 85.7
     - 162.6
   * - TT
     - 52.9
     - 65.1
     - 49.3
     - 101.8
   * - FF
     - 33.1
     - 39.6
     - 32.2
     - 65.0

The release 2.2 figures were measured in the same way on the parasitics of ``release22_signoff``. With
``lite_clk`` early, release 2.3 tolerates 58.6 ps less at SS, 36.7 ps less at TT and 25.4 ps less at FF.
The paths behind the figures were not listed, so the cause of that loss was not traced.

Not run
-------

- No path report was written; the record holds the worst slack of each direction only.
- The figures assume one clock source, as the integration notes require. Jitter between the two pins,
  which a divider in the SoC adds, is not modelled here and must come out of these figures.
