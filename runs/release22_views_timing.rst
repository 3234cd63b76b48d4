Release 2.2 timing models
=========================

Run ``release22_views_timing`` is ``make views views-read NUM_THREADS=4`` on the finished release 2.2
layout of ``release22_layout`` (``build/flow/final``, not rebuilt), after the change below. In
``release22_views`` the SS model had given ``m_axis_tready`` 11.79 ps less setup slack than flat timing,
and ``make views-read`` failed.

Cause
-----

In the session that writes the SS model, the worst path from ``m_axis_tready`` is not the flat one. Flat
timing ends it at ``u_stream_out.fifo_count[3]`` through the four full adders, with
``u_stream_out.m_axis_tvalid`` 4.27 ps behind. In the views session the order turns over, and
``m_axis_tvalid`` leads by 11.77 ps, close to the model's error. Both paths share every cell up to
``_150022_``, and the two endpoints' clock latencies and setup times differ by the same amounts in both
sessions, within 0.1 ps. The difference lies in one cell, ``_164143_`` (AO332x1_ASAP7_75t_R), whose inputs
A1, A2, A3 and B1 are tied to one net:

Flat timing (``report_checks -from m_axis_tready``, slew, delay and time in ps):

.. code-block:: text

   u_stream_out.fifo_count[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1153.33  799.15  354.17 (MET)
   u_stream_out.m_axis_tvalid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1154.66  796.23  358.44 (MET)
                    93.89    0.63  608.01 ^ _164143_/A1 (AO332x1_ASAP7_75t_R)
        1    0.54   23.90   71.03  679.04 ^ _164143_/Y (AO332x1_ASAP7_75t_R)

The session that writes the model, where the input delay counts from the mean clock arrival:

.. code-block:: text

   u_stream_out.m_axis_tvalid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1146.77 1118.03   28.74 (MET)
   u_stream_out.fifo_count[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1145.44 1104.94   40.51 (MET)
                    93.84    0.63  913.79 ^ _164143_/A1 (AO332x1_ASAP7_75t_R)
        1    0.54   26.22   86.29 1000.08 ^ _164143_/Y (AO332x1_ASAP7_75t_R)

The router's timer treats inputs of a gate that carry one signal as switching together, and adds a delay
for it (14.5 ps on this arc before the 5% derate). The timer of the read-back, which the SoC uses as well,
times each input alone. Synthesis ties inputs together in about 28,000 cells of the layout, mostly AO32,
AO332 and OA332.

Change
------

The views step now sources timer settings that make passes in (``VIEW_TIMER_SETTINGS``, the file named
in ``tools/``) before it reads the constraints, and those settings time tied inputs one by one. The
layout stages keep the router's default, which is the more pessimistic of the two. The views stamp
includes the settings file, so the views are rewritten when it changes.

Result
------

.. code-block:: text

   stream_in max        354.15     354.17    -0.02  PASS
   lite_in min         -256.61    -256.58    -0.03  PASS
   views_timing_diff_ps SS 0.55 limit 2.0 PASS
   views_timing_diff_ps FF 0.36 limit 2.0 PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``release22_views``)
     - After (``release22_views_timing``)
   * - ``m_axis_tready`` setup slack, model against flat, SS
     - 342.38 against 354.17 ps
     - 354.15 against 354.17 ps
   * - AXI4-Lite input hold, model against flat, SS
     - -257.71 against -256.58 ps
     - -256.61 against -256.58 ps
   * - Largest difference at SS
     - 11.79 ps (miss)
     - 0.55 ps (``lite_out`` setup)
   * - Largest difference at FF
     - 0.39 ps
     - 0.36 ps (``stream_out`` setup)
   * - Mean clock arrival of ``clk`` and ``lite_clk`` at SS
     - 296.2 and 309.6 ps
     - 296.2 and 309.6 ps

The abstract, the views check, the KLayout and router read-backs and the four constraint views pass as
before, and the constraint views are the same files.

Not checked
-----------

The sign-off command and ``make handoff-reports`` were not run again, since neither reads the timing
models. Release 2.1's layout was not examined for tied cells on its port paths. Whether a tied AO332 really slows by the router's figure was not measured. The models, like flat
timing in the SoC's timer, leave that delay out, so a top timed with a timer that prices joint switching
would see those paths inside the block up to about 15 ps slower at SS than the model says.
