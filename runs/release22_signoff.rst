Sign-off of release 2.2
=======================

Release 2.2 is the layout of ``rtl/`` with the iteration interrupt and the four repairs
(``runs/release22_layout.rst``), judged by the sign-off command on ``signoff/iue.toml``.

Whole run
---------

Run ``release22_signoff`` is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 3 --record"`` in a clean clone
of commit ``3964122`` with an empty build folder, started at 18:54. Its layout is the working build's,
byte for byte (netlist and DEF). A first start (``release22_signoff_first``), at commit ``890e2c6``, was stopped after 30 minutes,
because its bench was still the locked testbench, whose ``registers`` and ``backpressure`` runs fail on
the interrupt's registers. The clone of ``3964122`` runs the patched copy of ``design.json``, but its
extra benches (8 lanes, gate probe) were still the locked copy, which commit ``eded5e1`` changed. Its
``coverage`` and ``mutants`` checks therefore stop on the gate probe's ``registers`` run:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 4849 s
           error run: run test=registers of iue_tb does not pass: BENCH FAIL, after: ERROR: [618] registers:
           read of 0x010 gave 0x00000007, expected 0x00000003 (mask 0xffffffff)
   ERROR mutants      0 of 1 items passed, 6899 s

Run ``release22_function`` (``signoff run -j 3 signoff/iue.toml --only lock,design,bench,coverage,mutants``
in the working checkout of commit ``eded5e1``, whose RTL and layout are the same) gives those checks on
the corrected configuration, all passing:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 32 s
   PASS  bench        16 of 16 items passed, 493 s
           note: the runs took 65 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 530 s
           note: lines: 99.3% by the design's own bench alone, which is what binds at a release
           note: branches: 99.2% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 1734 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
           note: survivor 96 (control): rtl/iue_seq.sv:168: '!fetch_held' stuck at 1 in 'fetching && !fetch_held',
           in the logic of u_engine.u_seq.fetched_end

The checks of the whole run up to this record:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  placement    4 of 4 items passed, 616 s
   PASS  crossings    2 of 2 items passed, 619 s
   PASS  lvs          7 of 7 items passed, 649 s
   PASS  equiv        6 of 6 items passed, 1792 s
   PASS  electrical   19 of 19 items passed, 4278 s
   PASS  parasitics   3 of 3 items passed, 4286 s
   PASS  slack        36 of 36 items passed, 4288 s
   PASS  corners      11 of 11 items passed, 4289 s
   PASS  bench        16 of 16 items passed, 4666 s
   PASS  power        4 of 4 items passed, 7587 s
   PASS  exceptions   3 of 3 items passed, 8754 s
   PASS  constrained  19 of 19 items passed, 8754 s
   PASS  clocks       16 of 16 items passed, 8754 s
   PASS  sdc          23 of 23 items passed, 8754 s

The worst slack of the sign-off timing, from its reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +23.9 ps
     - +170.1 ps
     - +242.5 ps
     - +26.8 ps
     - +15.4 ps
     - +9.8 ps
   * - shift
     - +2,516.1 ps
     - +2,652.6 ps
     - +2,725.0 ps
     - +26.8 ps
     - +15.4 ps
     - +9.8 ps

The ``rtl`` check compares the RTL with the final netlist:

.. code-block:: text

   PASS  macros       19 of 19 items passed, 12650 s
   PASS  rtl          7 of 7 items passed, 13056 s
           note: compared only with scan_en = 0
           note: not a full proof: 253 of 55845 compare points rest on 20000 random cycles
           (u_engine.g_lane[0].u_lane.u_fma.mul_product[10], ...)

The sign-off command's process held up to 39.4 GB while its ``rtl`` check ran, from 18:58 to 22:36, and
the run's processes together up to 44.8 GB of the machine's 47 GB at ``-j 3``. A dry run of CI started
beside it lost three steps to the kernel's memory killer
(the early sign-off run's timer, a compiler of the scan simulation, and the mutants of the function
checks). Run again on the same clone, the early run and the scan simulation pass, and
``release22_function`` gives the mutants.

The ``ir`` check passes with a static drop of 1.37% on VDD and 1.33% on VSS (8.60 mV worst on VDD), and
``power`` passes on the workload's activity.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 14391 s
           note: static, with ideal supplies: VDD over its 25 pin shapes on M9; VSS over its 26 pin shapes on M9

The run ended at 23:13, after 4 h 19 min, with SIGNOFF FAIL: 24 checks pass, ``coverage`` and
``mutants`` fail on the locked gate-probe bench as above, and the throughput goal is open, as
``signoff/pending`` lists. ``--record`` wrote its 15 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 14391 s
   PASS  gatesim      24 of 24 items passed, 15028 s
   PASS  routing      6 of 6 items passed, 15086 s
   PASS  drc          3 of 3 items passed, 15360 s
           note: the deck ran on 124 of the die's 620 windows; --seed draws others
   OPEN  goals        1 of 2 items passed, 0 s
           fail iteration_lane_cycles: 1.8043e+06 (at most 1.44e+06) [open: 1,804,268 against 1,440,000: ...]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=4 bench_iteration_cycles=4.5107e+05 synth_cells=1.075e+05 die_area_um2=59203
   core_area_um2=58127 cell_area_um2=18194 wire_length_um=1.5282e+06 power_mw=148.75 period_ns=0.9375
   setup_slack_ns=0.02387 hold_slack_ns=0.009846 timed_endpoints=76150 exceptions=2 excepted_endpoints=0
   iteration_lane_cycles=1.8043e+06
   SIGNOFF FAIL iue (not signed off): 24 passed; failed: coverage, mutants; open: goals; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults, record

Gate-level runs of ``irq`` took about 25 minutes each. The project's own checks that ``make signoff`` runs
after the command were stopped at the end of the session and have no verdict from this clone. On the
working build of the same layout, ``make check-route``, ``make check-floorplan``, the target checks and
the scan simulation pass, and ``make views-read`` fails on the SS model (``runs/release22_layout.rst``).
The release run (``signoff run --release``) has not been made.
