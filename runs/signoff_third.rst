Third full sign-off
===================

The third whole sign-off run judged the layout of commit ``0b55857``, whose RTL is the frozen RTL:
four lanes, 114,423 synthesized and 138,048 placed cells on a die of 307.962 x 192.240 um, with the
leaf buffer that takes an SRAM clock pin upsized. It ran with ``signoff run signoff/iue.toml --record
--out build/signoff/third`` in a clean worktree of that commit, in both modes at SS, TT and FF with
extracted parasitics, with ``patience = 3``. Its figures are in ``runs/signoff.csv``. A first attempt
of this run was ended by the kernel for lack of memory while another sign-off run shared the machine,
and was started again alone.

Results
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 71 s
   PASS  placement    4 of 4 items passed, 74 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  bench        14 of 14 items passed, 150 s
   PASS  crossings    2 of 2 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  coverage     3 of 3 items passed, 291 s
   PASS  lvs          7 of 7 items passed, 949 s
   PASS  electrical   16 of 16 items passed, 1028 s
   PASS  parasitics   3 of 3 items passed, 1030 s
   PASS  slack        36 of 36 items passed, 1035 s
   PASS  corners      11 of 11 items passed, 1036 s
   PASS  exceptions   3 of 3 items passed, 2948 s
   PASS  constrained  19 of 19 items passed, 2949 s
   PASS  clocks       16 of 16 items passed, 2949 s
   PASS  sdc          21 of 21 items passed, 2950 s
   PASS  macros       19 of 19 items passed, 2966 s
   PASS  drc          3 of 3 items passed, 3358 s
   PASS  routing      6 of 6 items passed, 3646 s
   PASS  gatesim      20 of 20 items passed, 3649 s
   PASS  mutants      2 of 2 items passed, 3653 s
   PASS  rtl          7 of 7 items passed, 3866 s
   PASS  power        4 of 4 items passed, 4206 s
   PASS  ir           2 of 2 items passed, 4363 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        0 of 1 items passed, 0 s
           fail iteration_lane_cycles: 3.6417e+06 (at most 1.44e+06) [open: 3,641,732 against 1,440,000: the microprogram takes 910,433 cycles per full-window iteration at 4 lanes; the relinearization and recovery kernels are bound by one-lane spills (runs/model_cycles.rst)]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=4 bench_iteration_cycles=9.1043e+05 synth_cells=1.1442e+05 die_area_um2=59203 core_area_um2=58127 cell_area_um2=17207 wire_length_um=1.5266e+06 power_mw=146.9 period_ns=0.9375 setup_slack_ns=0.023443 hold_slack_ns=0.007944 timed_endpoints=62282 exceptions=2 excepted_endpoints=0 iteration_lane_cycles=3.6417e+06
   SIGNOFF OPEN iue (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN: 27 checks pass, and only the throughput goal fails, which
``signoff/pending`` lists. Slack passes in both modes at every corner (setup +23.4 ps, hold +7.9 ps),
the clocks check now passes clock slew as well as port skew, and the static drop is 1.47% on VDD and
1.42% on VSS at SS (9.27 and 8.95 mV), with 146.9 mW on the workload. The run took about 73 minutes.

Unchecked
---------

The mutants check noted that its proofs of survivor equivalence could not run for lack of memory, so
its four survivors were not tried for equivalence. The SRAM views are typical only, so the figures on
SRAM paths and the SRAM power are estimates.
