Engine 2 sign-off runs
======================

Second run: the verdict
-----------------------

``make signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 4 --record"`` ran in a clean checkout of commit ``3ce6632``
with an empty build folder, beside the locked files, so that the ``lock`` check compared them. The build
reached GDS in about 5 minutes with the figures of the first layout again (+16.1 ps setup at SS, +6.9 ps
hold at FF, 42 global-route overflow edges, 133,290 cells, 0 router DRC), and the sign-off command ran to
its end in 12,230 s. The verdict is OPEN: 27 checks pass and the only open item is the throughput goal,
which ``signoff/pending`` lists.

.. code-block:: text

   signoff 1.6d: iue (block, asap7)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  placement    4 of 4 items passed, 114 s
   PASS  grid         7 of 7 items passed, 235 s
   PASS  crossings    2 of 2 items passed, 373 s
   PASS  lvs          7 of 7 items passed, 461 s
   PASS  equiv        6 of 6 items passed, 1561 s
   PASS  coverage     3 of 3 items passed, 2105 s
   PASS  electrical   19 of 19 items passed, 2515 s
   PASS  parasitics   3 of 3 items passed, 2522 s
   PASS  slack        36 of 36 items passed, 2525 s
   PASS  corners      11 of 11 items passed, 2526 s
   PASS  bench        14 of 14 items passed, 3243 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   PASS  macros       19 of 19 items passed, 5381 s
   PASS  exceptions   3 of 3 items passed, 5951 s
   PASS  constrained  19 of 19 items passed, 5952 s
   PASS  clocks       16 of 16 items passed, 5952 s
   PASS  sdc          23 of 23 items passed, 5952 s
   PASS  power        4 of 4 items passed, 6873 s
   PASS  ir           2 of 2 items passed, 7696 s
   PASS  gatesim      20 of 20 items passed, 7762 s
   PASS  routing      6 of 6 items passed, 8158 s
   PASS  drc          3 of 3 items passed, 8233 s
   PASS  mutants      2 of 2 items passed, 8697 s
           note: survivor 0 (all): rtl/iue_ucode_skip.sv:23: the case match for '15'd340: skip_address = 15'd350;' stuck at 0
           note: survivor 97 (control): rtl/iue_seq.sv:166: '!fetch_held' stuck at 1 in 'fetching && !fetch_held'
   PASS  rtl          7 of 7 items passed, 12230 s
           note: not a full proof: 396 of 55727 compare points rest on 20000 random cycles (u_engine.g_lane[0].u_lane.u_fma.mul_product[10], ...)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        1 of 2 items passed, 0 s
           fail iteration_lane_cycles: 1.7985e+06 (at most 1.44e+06) [open: 1,798,508 against 1,440,000: 449,627 cycles ...]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN iue (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures against release 1.0's run ``signoff_final``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``signoff_final``, ``3c85680``)
     - Engine 2 (this run, ``3ce6632``)
   * - Setup WNS at SS
     - +24.5 ps
     - +26.2 ps
   * - Hold WNS, worst corner
     - +6.3 ps
     - +7.7 ps
   * - Full-window iteration at 4 lanes (bench)
     - 910,433 cycles
     - 449,627 cycles
   * - Synthesized standard cells
     - 114,423
     - 107,094
   * - Cell area
     - 16,803.4 um2
     - 18,157.7 um2
   * - Wire length
     - 1,430,180 um
     - 1,533,510 um
   * - Power on the workload at the sign-off command's corner
     - 145.7 mW
     - 148.3 mW
   * - Static IR drop, VDD and VSS
     - 1.37% and 1.33%
     - 1.67% and 1.43%
   * - Coverage, lines and branches
     - 99.95% and 99.94%
     - 99.36% and 99.26% (99.3% and 99.1% by the design's own bench alone)
   * - Mutants caught, all and control
     - 29 of 30 and 20 of 20
     - 29 of 30 and 19 of 20
   * - Timed endpoints
     - 62,282
     - 75,806

``runs/signoff.csv`` now holds this run's figures, written by ``--record``, so the ``record`` check of a
later run compares with engine 2. Release 1.0's figures stay in that file at commit ``3c85680``. The
synthesized cell count in it is the standard cells of the netlist (107,094), where the synthesis report
counts 108,088.

Two mutants survive. The first takes the loop skip table's entry for the loop that starts at ROM word
340, which only matters when that loop runs zero times. The second lets a fetched loop end act while the
fetch is held for a stream. Neither the testbench nor ``make engine-tests`` catches them: copies of the RTL
with each mutant ran the generated program on the five scenes at 4 lanes (the skip entry) and the full and
partial scenes, the stream overlap and a reset inside a stream (the fetch hold) equal to the model.

The engine tests were then extended, and both mutants now fail them. The loop at word 340 is counted by
address register 9, which word 322 sets to 23 and the enclosing loop lowers to 12, so its count is never
zero and no window can show a wrong skip address in the results. The harness therefore compares the
skip address that the sequencer fetches with the model's at every loop issue (``spoilt-skip-340`` reports
the loop at word 340 twelve times). The generated program has three ``STREAM`` words, none followed by a
loop end, and the random programs drew none. Random programs with ``--stream-loop`` put a loop end on
the word after a Schur ``STREAM`` (``stream-loop-4``, ``-8`` and ``-10``), and the mutant then ends its
iterations early (``spoilt-fetch-hold``). The sign-off command's mutants check runs the testbench only,
so it still counts both as survivors.

The ``rtl`` check took 12,230 s, four times release 1.0's 3,035 s, and decided all but 396 compare
points, the FMA multipliers' product bits, which rest on random cycles as in release 1.0. The bench runs
took 49 s against the 40 s that the command advises.

The project's own checks that ``make signoff`` runs after the command all passed, and ``make signoff``
ended with exit 0 after 239 minutes:

.. code-block:: text

   check-route          placement legal, 0 unrouted nets, grid connected, 0 router DRC,
                        setup +16.1 ps at SS, hold +22.6 ps at SS and +6.9 ps at FF: PASS
   check-floorplan      15 passed, 0 failed
   check-floorplan-bad  3 passed, 12 failed on the bad floorplan, as it must
   checks               SLVT 10.3%, register fanout 23, stage share 85.5% to 97.7%, FMA latency 4,
                        lite_clk offset 3.7 ps SS and 2.2 ps FF, pivot path 12 cycles,
                        scan shift through 16 chains of 17,764 flops: 6 passed, 0 failed
   xcheck               no control output unknown in 416 cycles after the resets acted: 1 passed
   views-read           LEF and GDS in KLayout, the LEF in the router, both timing models against
                        flat timing (1.17 ps at SS, 0.27 ps at FF): PASS
   handoff-reports      6 passed, 0 failed

``runs/layout.png`` is now this run's layout, drawn by ``flow/picture.py`` from its final DEF.

Release verdict
---------------

``signoff run --release -j 4 signoff/iue.toml --out build/signoff/release`` ran once, alone on the
machine, in the same checkout and build, moved on to commit ``3f4a814`` (tests, CI, documents and
records after ``3ce6632``; no input of the layout changed, so no stage was rebuilt). It applies the release
bars, under which an open item fails and the mutants check counts the design's own bench alone:

.. code-block:: text

   signoff 1.6d: iue (block, asap7)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 62 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  grid         7 of 7 items passed, 141 s
   PASS  crossings    2 of 2 items passed, 218 s
   PASS  lvs          7 of 7 items passed, 671 s
   PASS  coverage     3 of 3 items passed, 1096 s
   PASS  equiv        6 of 6 items passed, 1576 s
   PASS  parasitics   3 of 3 items passed, 1644 s
   PASS  electrical   19 of 19 items passed, 1644 s
   PASS  slack        36 of 36 items passed, 1650 s
   PASS  corners      11 of 11 items passed, 1651 s
   PASS  bench        14 of 14 items passed, 2890 s
           note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
   PASS  power        4 of 4 items passed, 7077 s
   PASS  exceptions   3 of 3 items passed, 7983 s
   PASS  constrained  19 of 19 items passed, 7984 s
   PASS  clocks       16 of 16 items passed, 7985 s
   PASS  sdc          23 of 23 items passed, 7985 s
   PASS  gatesim      20 of 20 items passed, 8304 s
   PASS  macros       19 of 19 items passed, 8404 s
   PASS  ir           2 of 2 items passed, 8472 s
   PASS  routing      6 of 6 items passed, 9121 s
   PASS  drc          3 of 3 items passed, 9391 s
   PASS  mutants      2 of 2 items passed, 9825 s
           note: survivor 0 (all): rtl/iue_ucode_skip.sv:23: the case match for '15'd340: skip_address = 15'd350;' stuck at 0, ...
           note: survivor 94 (control): rtl/iue_lane.sv:99: bit 0 of a constant inverted in 'idle_count - 4'd1', ...
           note: survivor 97 (control): rtl/iue_seq.sv:166: '!fetch_held' stuck at 1 in 'fetching && !fetch_held', ...
   PASS  rtl          7 of 7 items passed, 14112 s
           note: not a full proof: 396 of 55727 compare points rest on 20000 random cycles (...)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        1 of 2 items passed, 0 s
           fail iteration_lane_cycles: 1.7985e+06 (at most 1.44e+06) [open: 1,798,508 against 1,440,000: ...]
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_lanes=4 bench_iteration_cycles=4.4963e+05 synth_cells=1.0709e+05 die_area_um2=59203 core_area_um2=58127 cell_area_um2=18158 wire_length_um=1.5335e+06 power_mw=148.32 period_ns=0.9375 setup_slack_ns=0.026164 hold_slack_ns=0.007718 timed_endpoints=75806 exceptions=2 excepted_endpoints=0 iteration_lane_cycles=1.7985e+06
   SIGNOFF FAIL iue (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The release verdict is SIGNOFF FAIL after 14,112 s (3 h 57 min wall clock for the command, largest
resident set 43.5 GB of the machine's 47): 28 checks pass, among them the record check, whose 17 figures
lie within their bars of ``runs/signoff.csv``, and only the goals check fails, on the throughput goal that
``signoff/pending`` lists. Release 1.0's release run ended the same way. The run table's row
``engine2_release`` repeats the build's figures, because the run rebuilt nothing.

The mutants check under the release bars gives 96.7% of all mutants (29 of 30) and 90.0% of the control
mutants (18 of 20), the figures of the design's own bench alone in the run above. Its third survivor,
94, takes the decrement out of a lane's idle counter, which then never lets the lane's clock gate close.
The gate probe bench (``tb/iue_gate_probe.sv``, an extra bench of the configuration) catches it: the
run above, where the extra benches count, lists it in its ``mutants.csv`` as caught by a ``registers``
run, and the gate probe build is the only extra bench that runs that test. Survivors 0 and 97 are caught by
``make engine-tests`` (``spoilt-skip-340``, ``spoilt-fetch-hold``), which the mutants check does not run.

The bench runs took 58 s here against 49 s in the run above, both with four checks at a time (``-j 4``);
the cause of the difference was not looked into.

First run: stopped
------------------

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
360,000). Release 1.0 therefore stayed the current release until the second run above ran to its end.
