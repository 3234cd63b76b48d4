Engine 2, first sign-off run
============================

``make signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 4 --record"`` ran in a clean checkout of commit ``8ace464``
(engine 2 under ``rtl/``, the same layout inputs as every later commit of this record) with an empty build
folder. The build reached GDS in about 9 minutes with the figures of the first layout again (+16.1 ps
setup at SS, +6.9 ps hold at FF, 42 global-route overflow edges, 133,290 cells), and the sign-off command
then ran its checks. The run
was stopped after about 3 hours 30 minutes, before it finished, because the working session ended, so it gave no
verdict and wrote no record. The project's own checks that ``make signoff`` runs after the command did
not run. Every check that had reported by then passed.

.. code-block:: text

   PASS  size         2 of 2 items passed, 63 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 509 s
   PASS  crossings    2 of 2 items passed, 749 s
   PASS  lvs          7 of 7 items passed, 806 s
   PASS  electrical   19 of 19 items passed, 3338 s
   PASS  parasitics   3 of 3 items passed, 3340 s
   PASS  slack        36 of 36 items passed, 3344 s
   PASS  corners      11 of 11 items passed, 3344 s
   PASS  coverage     3 of 3 items passed, 4423 s
   PASS  bench        14 of 14 items passed, 4722 s
   PASS  exceptions   3 of 3 items passed, 6111 s
   PASS  constrained  19 of 19 items passed, 6111 s
   PASS  clocks       16 of 16 items passed, 6112 s
   PASS  sdc          23 of 23 items passed, 6112 s
   PASS  power        4 of 4 items passed, 7030 s
   PASS  gatesim      20 of 20 items passed, 7517 s
   PASS  macros       19 of 19 items passed, 7555 s
   PASS  ir           2 of 2 items passed, 7715 s
   PASS  routing      6 of 6 items passed, 8044 s
   PASS  drc          3 of 3 items passed, 8369 s
   PASS  mutants      2 of 2 items passed, 8790 s

Not reported when the run was stopped: ``lock``, ``rtl``, ``antenna``, ``frozen``, ``rebuilt``,
``levels``, ``goals``, ``faults`` and ``record``. The ``goals`` check is expected to fail on the
throughput goal, which ``signoff/pending`` lists (449,627 cycles an iteration at 4 lanes against
360,000). Release 1.0 therefore stays the current release, and the next sign-off run of engine 2 must
run to its end, followed by the release run.
