Release 2.3 layout
==================

Release 2.3 is a new layout of ``rtl/``. Its RTL is release 2.2's with a new microprogram ROM and loop
skip table, and the flow, its settings, the outline, the pins and the spare groups are unchanged. Run
``release23_layout`` is ``make finish views NUM_THREADS=8`` in the working checkout, and the clean clone
of commit ``df4a06b`` that ``make signoff`` built for ``release23_signoff`` gave the same netlist and
DEF, byte for byte.

Microprogram
------------

Release 2.2's repairs had added 1,440 cycles to a full-window iteration at 4 lanes. Two parts of the
program caused them.

Phase 1 was a loop in lane 0 of two clones a pass, and the sign of the prior error lay on the loop's
critical path: the scalar part w, its reciprocal square root through the unit at the centre, and the
rounding step, about 72 cycles a pass. Lane l now takes clones 2l and 2l + 1 of each pass with the same
operations, so every value keeps its bits, and the root comes from the lane reciprocal.

The first pass of phases 3 and 8 built an inactive-track mask in every group with 16 predicated writes,
replaced the track's row with 10 predicated FMAs, and loaded the track mask again, 27 cycles a group. The
program now writes each track's activity word once a run, before the first iteration, into value 3 of the
track's first row, and the first pass runs every FMA of its setup predicated on it. The generator's copies
of such values into a stored word are predicated as well and stay ahead of the next mask load. The first
attempt left them unpredicated, and the model case ``inactive_track`` (its twin with NaN in the row) and
then ``partial`` (a track without clone 0) failed, as they must.

.. list-table::
   :header-rows: 1

   * - Full-window iteration (model)
     - Release 2.1 (stated)
     - Release 2.2
     - Release 2.3
   * - 4 lanes
     - 449,627
     - 451,067
     - 449,153
   * - 8 lanes
     - 246,459
     - 247,515
     - 245,976
   * - 10 lanes
     - 246,490
     - 247,546
     - 246,023
   * - Phase 1 at 4 lanes
     - 1,037
     - 1,613
     - 499
   * - Phases 3 and 8 at 4 lanes
     - 110,417 and 38,528
     - 110,849 and 38,960
     - 110,449 and 38,560

The activity words take 624 cycles once a run at 4 to 7 lanes and 408 at 8 to 10, ahead of the first
``ITER_BEGIN``. Every output beat of the 14 model cases is unchanged but the status beat's cycle count.
``make check-cycles`` passes on the generated programs and on the ROM, and ``make check-cycles-bad``
shows release 2.2's ROM and bench log failing at every lane count:

.. code-block:: text

   check_cycles: ROM rtl/iue_ucode_rom.sv, 4 lanes: 449,153 cycles, at most 449,627 PASS
   check_cycles: ROM rtl/iue_ucode_rom.sv, 8 lanes: 245,976 cycles, at most 246,459 PASS
   check_cycles: ROM rtl/iue_ucode_rom.sv, 10 lanes: 246,023 cycles, at most 246,490 PASS
   check_cycles: ROM build/model/release22_rom.sv, 4 lanes: 451,067 cycles, at most 449,627 FAIL
   check_cycles: bench tests/cycles/release22_workload.log, 4 lanes: 451,067 cycles, at most 449,627 FAIL

The programs grew to 4,051 words at 4 lanes (4,019 before) and 4,193 at 8. ``make engine-tests`` ran the
RTL beside the model on the new ROM: 46 of 47 runs passed at first, and ``spoilt-skip-400`` failed because
its loop had moved to ROM word 482. Renamed ``spoilt-skip-482``, it fails its spoilt table as it must.
The bench passes its 12 runs at 4 lanes (``make bench``), and ``make bench-cases`` its four cases.

Layout
------

Synthesis gives 107,806 cells and 17,769 registers, 291 more cells than release 2.2 for the larger ROM.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (``release22_layout``)
     - Release 2.3 (``release23_layout``)
   * - Cells at synthesis
     - 107,515
     - 107,806
   * - Setup at SS, flow
     - +13.7 ps
     - +12.8 ps
   * - Hold at SS and FF, flow
     - +27.4 ps and +10.2 ps
     - +26.4 ps and +10.1 ps
   * - Placed cells
     - 133,250
     - 132,195
   * - Cell area
     - 18,194.3 um2
     - 18,120.7 um2
   * - Spare cells
     - 862 in 39 groups
     - 862 in 39 groups
   * - Utilization at the floorplan
     - 62.75%
     - 62.8%
   * - Global-route overflow before detailed routing
     - 8 edges (1 on M2, 6 on M4, 1 on M6)
     - 32 edges (7 on M2, 6 on M4, 19 on M6), none short of tracks
   * - Router violations after detailed routing
     - 0
     - 0

The stage figures of the flow log (``build/flow/figures.txt``):

.. code-block:: text

   floorplan setup_ss_ps=-61.9 tns_ss_ps=-207.8 hold_ss_ps=-20.6 hold_ff_ps=-16.0 cells=107787
   place setup_ss_ps=14.5 tns_ss_ps=0.0 hold_ss_ps=6.9 hold_ff_ps=-5.6 cells=123348
   cts setup_ss_ps=23.6 tns_ss_ps=0.0 hold_ss_ps=19.1 hold_ff_ps=5.4 cells=130659
   route setup_ss_ps=12.9 tns_ss_ps=0.0 hold_ss_ps=22.5 hold_ff_ps=7.8 cells=131802
   eco setup_ss_ps=12.9 tns_ss_ps=0.0 hold_ss_ps=26.4 hold_ff_ps=10.1 cells=132195
   finish setup_ss_ps=12.8 tns_ss_ps=0.0 hold_ss_ps=26.4 hold_ff_ps=10.1 cells=132195

Global routing leaves more overflowed edges than in release 2.2, most of them on M6, and its tightest
area lies at (213.2, 160.7) um, below the keep-out. The detailed router clears every one of them. No
setting was changed to bring the figure down, so it stays a listed miss.

.. code-block:: text

   M2              952419        331170           34.77%             1 /  0 /  7
   M4             1016207        490340           48.25%             1 /  0 /  6
   M6             1317510        646820           49.09%             1 /  0 / 19
   Total          7210905       2785800           38.63%             3 /  0 / 32

Hand-off views
--------------

Run ``release23_views`` is ``make views views-read handoff-reports`` on this layout, with the views step
of ``runs/release22_views_timing.rst``. The timing models match flat timing within 0.76 ps at SS and
0.33 ps at FF.

.. code-block:: text

   stream_in max        354.04     353.98     0.06  PASS
   lite_out max         343.10     343.86    -0.76  PASS
   views_timing_diff_ps SS 0.76 limit 2.0 PASS
   views_timing_diff_ps FF 0.33 limit 2.0 PASS

.. list-table::
   :header-rows: 1

   * - Hand-off figure
     - Release 2.2 (``release22_views``)
     - Release 2.3 (``release23_views``)
   * - Mean arrival of ``clk`` at SS and FF
     - 305.4 and 177.9 ps
     - 298.8 and 173.6 ps
   * - ``lite_clk`` offset at SS and FF
     - 10.2 and 5.2 ps
     - 1.1 and 3.1 ps (limit 30)
   * - Port latency window at SS
     - 256.6 to 354.2 ps
     - 242.1 to 354.0 ps
   * - Port latency window at FF
     - 160.8 to 213.9 ps
     - 157.2 to 221.3 ps
   * - Models against flat timing
     - 11.79 ps at SS (0.55 ps with the mended views step), 0.39 ps at FF
     - 0.76 ps at SS, 0.33 ps at FF
   * - Register fanout
     - 24
     - 22 (limit 24)
   * - FMA stage share of the setup budget
     - 73.8% to 97.9%
     - 82.5% to 98.1%
   * - SLVT share
     - 11.8%
     - 10.8%
   * - Pivot path
     - 12 cycles
     - 12 cycles

With no latency at your port registers, the stream outputs and the interrupt miss setup by 182 and 131 ps
at SS in the read-back, against 109 and 62 ps in release 2.2. The worst stream output path now starts at
``u_stream_out.m_axis_tdata[114]`` instead of ``s_axis_tready``. Why both outputs lost about 70 ps was not
traced in this run. The window of the integration notes holds every port budget with them.
The IR figure of ``make handoff-reports`` in this run comes from the record of an earlier run, because no
sign-off ir folder was given. The sign-off run's own figures are in ``runs/release23_signoff.rst``.
