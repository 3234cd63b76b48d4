Spare-cell base of release 2.1
==============================

Release 2.1 is release 2.0's RTL on a new base layout that carries spare cells, with ECO 1 made on it in
metal alone. This record covers the base: the spare groups, the cause of release 2.0's global-route
overflow and its fix, and the sign-off checks of timing and layout on the base. Runs ``spare_first``,
``spare_fence`` and ``spare_base`` are ``make finish`` on this machine at 8 threads, from the same
synthesized netlist as release 2.0 (107,094 cells). Run ``spare_base_signoff`` is
``signoff run --only timing,layout`` of ``signoff/iue.toml`` on the layout of ``spare_base``
(commit ``853016f``).

Spare groups
------------

``flow/spares.tcl`` places the groups after the first global placement, before the chains are stitched.
For each unit it takes the locations of the unit's registers by name, splits them into one share for
every 600 registers along the longer side of their spread, and puts a group at the median register of
each share. The register block gets two groups with four ``lite_clk`` flops and two ``clk`` flops
each. The groups are held in place through the second global placement and then legalized with the
rest.

.. list-table::
   :header-rows: 1

   * - Unit
     - Groups
   * - Register block (``u_csr``, ``u_lite_reset``)
     - 2
   * - Run control and core reset tree
     - 1
   * - Sequencer
     - 2
   * - Crossbar
     - 4
   * - Lanes 0 to 3
     - 4 each
   * - Streamer, front end, input stream
     - 1 each
   * - Output stream
     - 3
   * - Hessian bank wrappers
     - 6
   * - Track, bearing, pose and gradient wrappers
     - 2

A group holds three INVx2, three NAND2xp5, three NOR2xp33, two AOI21xp5, two AOI22xp5, two AO22x1 and
four SDFHx1, and three TIELOx1 that tie every gate input and flop D, at most 16 loads each. The kit
has no mux cell, so AO22 with an inverter on the select serves as one. The flops are scan flops on
their domain's clock net from the start, so the tree builder clocks them, and the chains take them like
any other flop (15 ``clk`` chains of 1,180 to 1,187 flops and the ``lite_clk`` chain of 126). Gates and ties are kept from repair
by ``dont_touch``. The flops are not, because the tree builder stops at a flop that it may not touch,
and repair resized one of them to SDFHx2.

In all, 39 groups hold 862 cells (160 flops, 585 gates, 117 ties) and 106.7 um2, which is 0.65% of the
131,864 placed cells and 0.59% of their area.

Global-route overflow
---------------------

Release 2.0 ended global routing with 42 edges over the adjusted capacity, 35 of them on M6, and 21
between x = 200 and 260 um and y = 100 and 180 um. That area holds the east pin edge of Hessian bank 8,
the pair channel of banks 8 and 9, and the column channel in front of bank 10. Every one of the hot
edges lies over an SRAM or on its pin edge, where M1 to M4 are blocked, so M6 is the only horizontal
layer left. At the 15% reserve that the flow keeps on every layer, such a gcell has 7 M6 tracks, and the
wires from the pin registers of banks 8 to 10 to the crossbar, which stands west of x = 171 um, needed
8. Lane 2 has no room east of the SRAM column and spreads over the whole east half (its registers span
x = 201 to 287 um and y = 18 to 168 um), and it takes most of bank 10's column channel, so the pin
registers of bank 10 stood 30 to 60 um west of their pins and their wires crossed the row edge as well.
The detailed router found the tracks and left no violation, because the reserve is not a rule.

The first attempt held the pin registers of banks 10 and 11 in fences in front of their pins (run
``spare_fence``). All 267 registers of each bank then had to be reached through the channel's south
mouth, and global routing stopped at 609 and 540 overflowed edges, most of them in that channel. The
fences were removed.

The fix keeps the reserve of 15% on M2 to M5, whose tracks detailed routing was seen to fill, and
gives M6 and M7 a reserve of 5%. Over the SRAMs they carry only wires that cross the row, and the
detailed router has left them clean in every layout so far. The M6 capacity seen by the global router
rose from 1,155,162 to 1,317,510 tracks, its overflow fell to none, and two edges remain, on M4:
one at the corner of bank 10 (238.8, 105.5 um) where its pins meet the row edge, and one beside the
west pins at (17.1, 11.4 um). Both have free tracks, and detailed routing completes them with no
violation. The best figure is therefore 2 edges, not none.

Hold repair
-----------

With the first spare layout the flow read 5.6 ps of hold at FF and 5.0 ps after the reserve change,
against 6.9 ps in release 2.0's flow, on the AXI4-Lite write data registers behind their input
buffers. The ECO round of the flow (``flow/eco.tcl``) now repairs hold to 8 ps on the extracted wires,
which added 417 hold buffers and left setup at +15.4 ps in the flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (``engine2_signoff``)
     - Base (``spare_base``, ``spare_base_signoff``)
   * - Global-route overflow
     - 42 edges
     - 2 edges
   * - Router violations
     - 0
     - 0
   * - Setup at SS, sign-off
     - +26.2 ps
     - +22.1 ps
   * - Hold at FF, sign-off
     - +7.7 ps
     - +9.8 ps
   * - Placed cells
     - 133,290
     - 131,864
   * - Cell area
     - 18,157.7 um2
     - 18,049.8 um2
   * - Utilization, sign-off figure
     - 69.2%
     - 69.0%
   * - Static drop VDD / VSS
     - 1.67% / 1.43%
     - 1.37% / 1.33%
   * - Power
     - 148.3 mW
     - 148.7 mW
   * - Clock latency at SS
     - 296.2 ps
     - 304.4 ps

The base has 4.1 ps less setup slack than release 2.0. The worst path is the same kind of path as
before, the crossbar's base address adder (from ``u_engine.u_seq.request[28]`` to
``u_engine.u_xbar.base[0][7]``, 21 cells, 11 of them full adders), and the new placement put its cells
a little further apart while the mean clock latency rose by 8 ps. The path was not repaired further,
so the base keeps 4.1 ps less setup margin than release 2.0.

The sign-off run of the base passed every check of its two groups: placement, macros (19), grid,
routing (6), power, IR drop, corners, parasitics, slack (36 items), clocks, electrical, sdc, constrained
and exceptions, and antenna is not applicable on this kit. It took 43 minutes with a peak of 8.4 GB.
``make check-route`` and ``make check-floorplan`` pass on the base (16 chains, 0 router markers, 0
unrouted nets). Not run on the base: the function, logic and deck groups, because the release is
judged on ECO 1's layout, which holds every cell of the base.
