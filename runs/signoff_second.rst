Second full sign-off
====================

The second whole sign-off run judged the layout of commit ``ca6f554``: four lanes, the microprogram
at 910,433 cycles per iteration, 114,423 synthesized and 138,092 placed cells on a die of
307.962 x 192.240 um. It ran with ``signoff run signoff/iue.toml --record --out
build/signoff/final`` in a clean worktree of that commit, in both modes at SS, TT and FF with
extracted parasitics, and took 77 minutes. Its figures are in ``runs/signoff.csv``.

Results
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 58 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  bench        14 of 14 items passed, 187 s
   PASS  crossings    2 of 2 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 261 s
   PASS  coverage     3 of 3 items passed, 290 s
   PASS  lvs          7 of 7 items passed, 893 s
   PASS  electrical   16 of 16 items passed, 1928 s
   PASS  parasitics   3 of 3 items passed, 1942 s
   PASS  slack        36 of 36 items passed, 1947 s
   PASS  corners      11 of 11 items passed, 1950 s
   ERROR power        0 of 1 items passed, 3097 s
           error run: the workload test=workload fails on the final netlist: no verdict after 40 minutes; see build/signoff/final/activity/run.log
   ERROR ir           0 of 1 items passed, 3097 s
           error run: the workload test=workload fails on the final netlist: no verdict after 40 minutes; see build/signoff/final/activity/run.log
   PASS  rtl          7 of 7 items passed, 3422 s
   PASS  drc          3 of 3 items passed, 3477 s
   PASS  macros       19 of 19 items passed, 3742 s
   PASS  mutants      2 of 2 items passed, 3752 s
   PASS  gatesim      20 of 20 items passed, 3999 s
   PASS  exceptions   3 of 3 items passed, 4088 s
   PASS  constrained  19 of 19 items passed, 4088 s
   FAIL  clocks       14 of 16 items passed, 4089 s
           fail slew/func/TT: 63.045 ps (at most 60), u_hbank[1].u_sram.write_data_q[61]$_DFFE_PP_/CLK; 2 of 14379 pins over
           fail slew/shift/TT: 63.045 ps (at most 60), u_hbank[1].u_sram.write_data_q[61]$_DFFE_PP_/CLK; 2 of 14379 pins over
   PASS  sdc          21 of 21 items passed, 4089 s
   PASS  routing      6 of 6 items passed, 4576 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        0 of 1 items passed, 0 s
           fail iteration_lane_cycles: 3.6417e+06 (at most 1.44e+06) [open: 3,641,732 against 1,440,000: the microprogram takes 910,433 cycles per full-window iteration at 4 lanes; the relinearization and recovery kernels are bound by one-lane spills (runs/model_cycles.rst)]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=4 bench_iteration_cycles=9.1043e+05 synth_cells=1.1442e+05 die_area_um2=59203 core_area_um2=58127 cell_area_um2=17217 wire_length_um=1.5249e+06 period_ns=0.9375 setup_slack_ns=0.022053 hold_slack_ns=0.007611 timed_endpoints=62282 exceptions=2 excepted_endpoints=0 iteration_lane_cycles=3.6417e+06
   SIGNOFF FAIL iue (not signed off): 24 passed; failed: power, ir, clocks; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run passed 24 checks, among them gate simulation of every bench run on both netlists from four
starts (20 of 20), mutants (29 of 30 and 16 of 20 caught), DRC, LVS, coverage and slack in both
modes at every corner (setup +22.1 ps, hold +7.6 ps).

Diagnosis
---------

- ``power`` and ``ir``: the activity run of the workload on the final netlist gave no verdict
  within the default 40 minutes, so neither check was judged. The gate-level runs of the same
  workload in ``gatesim`` took 12 to 18 minutes each on the loaded machine, and the activity run
  also counts every toggle. The configuration now sets ``patience = 3``.
- ``clocks`` (``slew``): two clock pins on the leaf that also drives the clock pin of
  ``u_hbank[1]`` saw 63.0 ps at TT against 60 ps. The tree step had hung that macro on its leaf
  because the branch above already drove 24 loads. The tree step now also upsizes such a leaf's
  buffer.
- ``goals``: the throughput goal stays open and listed.

The previous misses of ``signoff_first`` are closed on this layout: every port has a buffer, the
clock fanout is within 24, and port skew passes at every corner now that the scan chains end on
ordinary flops.

Unchecked
---------

Static IR drop and power were not judged in this run.
