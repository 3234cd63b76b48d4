Four-lane layout
================

These runs took the four-lane RTL through every stage, from synthesis to the merged GDS. The RTL
was still being finished while they ran, so the synthesized count grew from 86,291 to 89,973
cells between the first and the last run, and figures of different runs are not strictly
comparable. Each figure below names its run, as in ``runs.csv``.

Hold read differently by two sessions
-------------------------------------

In run ``route_hold_round`` the route stage reported +6.2 ps of hold at FF and the finishing stage,
loading the same database in a new session, reported -23.8 ps at ``u_hbank[2]`` ``wd_in[86]``,
with setup at +54.5 ps instead of +4.6 ps.

The cause was that the router's extraction never reached its timer. The route stage repaired hold
on global-route estimates after an extraction that changed nothing, and the finishing stage timed
the block with no wires at all, so data into the macro pins arrived early and setup looked
generous. ``tools/README.rst`` holds the log lines that say so. Every routed stage now extracts,
writes the SPEF and reads it back for both corners (``time_routed_wires`` in ``flow/setup.tcl``),
and the route stage saves its database before the last extraction.

The SRAM clock pins were also joined to the leaf whose driver lay nearest the macro, which could
belong to another branch. At ``u_hbank[2]`` the macro was clocked 34 ps after its write-data
register. The clock tree stage now counts, for each macro, the leaf nets of the registers on its
address, data and control pins, and connects the macro to the net that drives the most frequent
leaf. The input registers of one Hessian bank spread over 17 to 31 leaves, so no single leaf can
clock them all, but the macro shares a branch with them and is clocked one buffer ahead. That
took the hold buffers of the clock tree stage from 9,609 (2,330 endpoints) to 7,269 (1,892
endpoints), in runs ``lanes4_south_pair`` and ``lanes4_macro_branch``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
   * - ``route_hold_round``
     - route
     - +4.6 ps
     - +6.2 ps
   * - ``route_hold_round``
     - finish
     - +54.5 ps
     - -23.8 ps
   * - ``lanes4_south_pair``
     - route
     - +31.0 ps
     - +5.7 ps
   * - ``lanes4_south_pair``
     - finish
     - +30.8 ps
     - +5.7 ps
   * - ``lanes4_south_pair``
     - fresh session (``check-route``)
     - +28.9 ps
     - +5.8 ps

The fresh session holds ``scan_en`` at 0 as the functional constraints say, while the stages
release it so that shift paths are repaired, which accounts for the small difference.

Global-route overflow
---------------------

With the pose and gradient banks halfway up the core (run ``lanes4_first``), the first global
route kept 77 edges over capacity. The congestion report placed them over and just above the
gradient bank (x = 110 to 122 um, y = 30 to 100 um), in the lane rows between the north row and
the centre pair. M4 is blocked over a macro, so east-west wires of the lane rows could cross the
42 um tall bank only on M6. The pair now stands 10.8 um above the south edge of the core, and the
first global route of run ``lanes4_south_pair`` ended with no overflow:

.. code-block:: text

   Total          6598194       2033033           30.81%             0 /  0 /  0

Timing repair after that route still inserts about 1,000 hold buffers, mostly at the SRAM pins,
and the incremental route that follows left 3 edges one track over, at macro edges and in the
pair channel of ``u_hbank[0]`` and ``u_hbank[1]``. Two attempts did not remove them. A full
second global route in place of the incremental one left 16 edges on the same database. A
placement halo of 1 um round every macro (run ``lanes4_halo``) made it worse, with 26 edges
after the first route and 55 after repair, and was taken out.

As the RTL grew, the hot spot of the first route moved to the foot of the first east column
(x = 220 to 240 um, y = 0 to 40 um), where the band under the Hessian banks is about 15 um high
and the input stream pins ended. The ``s_axis`` pins now stop 2 um west of the east columns. In
the last run (``signoff_first``, 89,973 cells) the first route kept 30 edges and the route after
repair 27, all one track over with free tracks left. The detailed router finished every run
with no violation.

Finishing and pictures
----------------------

The finishing stage starts from the ECO database when ``flow/eco.tcl`` exists, and the ECO round
stays a script on the routed database. ``make layout-png`` draws ``runs/layout.png`` from the
final DEF with OpenROAD's ``save_image`` on Qt's offscreen platform. The picture shows the
macros and M7, since the lower layers hide the macros and made the file three times larger.

Checks
------

``make check-route`` reads the finished database in a new session and fails on illegal
placement, a signal net without wires, a supply pin off its net, a grid that
``check_power_grid`` refuses, a marker in the last detailed-route report, or negative slack at
SS (setup) and at SS and FF (hold). Given the placed database it failed with 106,302 nets without
wires and slack of -19,474.6 ps. Negative slack may be accepted by a row of ``signoff/pending``
under ``flow_setup_slack`` or ``flow_hold_slack``.

A count of unconstrained endpoints was tried in the same script, but it still read 0 with a
constraint file that held one clock and no port delay, so it was taken out. ``make flow-ci``
leaves unconstrained endpoints and constraints that match nothing to the early sign-off run,
which passed on the placed design of run ``flow_ci`` (sdc 21 of 21 items, constrained 19 of 19).
The floorplan check now also requires every macro inside the core, on the 0.432 x 2.16 um
grid and clear of the others, and its bad case holds two overlapping banks off the grid.

Open
----

- Global-route overflow after repair is not zero (27 edges in ``signoff_first``).
- The equivalence check of the routed netlist was still searching after 1,980 s of its
  3,600 s budget and was stopped to make room for sign-off. No verdict was reached.
- All SRAM timing rests on the kit's typical-only fakeram views and is an estimate.
