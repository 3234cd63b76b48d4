Sign-off of release 2.3
=======================

Release 2.3 is the layout of ``rtl/`` with the iteration interrupt, release 2.2's repairs and the
microprogram that makes them cost no iteration cycles (``runs/release23_layout.rst``), judged by the
sign-off command on ``signoff/iue.toml`` with the locked testbench as its bench.

Whole run
---------

Run ``release23_signoff`` is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 3 --record"`` in a clean clone
of commit ``df4a06b`` beside the project's locked files, with an empty build folder, started at 02:06.
Its layout is the working build's of ``release23_layout``, byte for byte (netlist and DEF). A first start
at 02:00 in a clone without the locked files beside it was stopped after five minutes, because its
``lock`` check could compare nothing. Before the new layout, run ``release23_locked_bench``
(``signoff run -j 4 signoff/iue.toml --only lock,design,bench`` on commit ``83becf1``, release 2.2's RTL)
passed lock 3 of 3, design 14 of 14 and bench 16 of 16 items with the locked testbench as it stands.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  placement    4 of 4 items passed, 179 s
   PASS  grid         7 of 7 items passed, 458 s
   PASS  lvs          7 of 7 items passed, 530 s
   PASS  crossings    2 of 2 items passed, 1078 s
   PASS  equiv        6 of 6 items passed, 1724 s
   PASS  electrical   19 of 19 items passed, 2882 s
   PASS  parasitics   3 of 3 items passed, 2884 s
   PASS  slack        36 of 36 items passed, 2889 s
   PASS  corners      11 of 11 items passed, 2892 s
   PASS  coverage     3 of 3 items passed, 2978 s
           note: lines: 99.3% by the design's own bench alone, which is what binds at a release
           note: branches: 99.2% by the design's own bench alone, which is what binds at a release
   PASS  power        4 of 4 items passed, 4086 s
   PASS  bench        16 of 16 items passed, 4090 s
           note: the runs took 72 s in all; over 40 s makes gatesim and mutants slow
   PASS  macros       19 of 19 items passed, 7616 s
   PASS  exceptions   3 of 3 items passed, 8483 s
   PASS  clocks       16 of 16 items passed, 8483 s
   PASS  constrained  19 of 19 items passed, 8484 s
   PASS  sdc          23 of 23 items passed, 8484 s
   PASS  ir           2 of 2 items passed, 9236 s
   PASS  rtl          7 of 7 items passed, 13416 s
           note: compared only with scan_en = 0
           note: not a full proof: 252 of 55856 compare points rest on 20000 random cycles
           (u_engine.g_lane[0].u_lane.u_fma.mul_product[10], ...)
   PASS  routing      6 of 6 items passed, 16547 s
   PASS  gatesim      24 of 24 items passed, 16638 s
   PASS  drc          3 of 3 items passed, 17444 s
           note: the deck ran on 124 of the die's 620 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 18552 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
           note: survivor 96 (control): rtl/iue_seq.sv:168: '!fetch_held' stuck at 1 in 'fetching && !fetch_held',
           in the logic of u_engine.u_seq.fetched_end
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        1 of 2 items passed, 0 s
           fail iteration_lane_cycles: 1.7966e+06 (at most 1.44e+06) [open: 1,796,612 against 1,440,000: ...]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=4 bench_iteration_cycles=4.4915e+05 synth_cells=1.0779e+05 die_area_um2=59203
   core_area_um2=58127 cell_area_um2=18121 wire_length_um=1.6169e+06 power_mw=149.26 period_ns=0.9375
   setup_slack_ns=0.02186 hold_slack_ns=0.008056 timed_endpoints=76150 exceptions=2 excepted_endpoints=0
   iteration_lane_cycles=1.7966e+06
   SIGNOFF OPEN iue (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The run ended at 07:21, after 5 h 15 min, with SIGNOFF OPEN: every check but the throughput goal, which
``signoff/pending`` lists, passes or does not apply. ``--record`` wrote its 15 figures to
``runs/signoff.csv``. The sign-off command's process held up to 40.3 GB while its ``rtl`` check ran.
The project's own checks that ``make signoff`` runs after the command had started on the clone when this
record was written and have no verdict from it here. On the same layout, ``make views-read`` and ``make
handoff-reports`` pass in the working build (``runs/release23_layout.rst``), and ``make flow-ci`` (with
its route and floorplan checks), the target checks and the scan simulation pass in CI's dry run below.
The release run (``signoff run --release``) has not been made.

The worst slack of the sign-off timing, from its reports (``timing/MODE/CORNER/sta.tsv``):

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
     - +21.9 ps
     - +164.3 ps
     - +234.2 ps
     - +26.1 ps
     - +15.4 ps
     - +8.1 ps
   * - shift
     - +2,516.5 ps
     - +2,646.8 ps
     - +2,716.7 ps
     - +26.1 ps
     - +15.4 ps
     - +8.1 ps

Release 2.2 had +23.9 ps of setup at SS and +9.8 ps of hold at FF.

The ``ir`` check passes with a static drop of 1.37% on VDD and 1.33% on VSS (8.65 and 8.40 mV of 0.63 V,
worst at ``u_gradient.u_macro``), from ``scripts/report_ir.py`` on the run's ``ir`` folder.

The bench's ``workload`` run gives 449,153 cycles a full-window iteration at 4 lanes, equal to the model.
``make check-cycles`` with that log (``CYCLES_BENCH_LOGS``), run after the sign-off, passes:

.. code-block:: text

   check_cycles: bench build/signoff/iue/bench/run.test=workload.log, 4 lanes: 449,153 cycles, at most 449,627 PASS

CI dry run
----------

A dry run of ``.ci/run`` on a clean clone of commit ``9a38a9c`` with an empty HOME, beside the sign-off
run and with its own processes first in line for the kernel's memory killer, passed the model, unit,
engine, streamer, four-state, gate probe, function (lock not applicable there, design, bench, coverage,
mutants), ``cycles`` and ``bench-cases`` steps. The layout group lost the flow's ECO round to the memory
killer while the ``rtl`` check held about 40 GB. Run again alone on the same clone, ``make flow-ci``, the
``equiv`` check and the fanout, stage, Vt and clock checks passed. The scan simulation, stopped by the
memory killer as well, passed when run again once the ``rtl`` check had ended (662 s).
