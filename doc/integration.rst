Integration notes
=================

Burgdorf-IUE is one flat hard macro with two clocks, two resets, two 128-bit AXI4-Stream ports, one
AXI4-Lite slave and a level interrupt. You load a window on the input stream, start a run through the
control registers, and collect the results on the output stream. The ports, packets and registers are
specified in the Interface specification, and the numbers below that it also gives are repeated only for
convenience.

The block is an ASAP7 macro of 307.962 x 192.240 um. It uses M1 to M7 for signals and M8 and M9 for its
supply mesh, whose straps are its supply pins. A 40 x 40 um keep-out at its north-east corner is left for
your process and voltage monitor.

These notes describe release 2.3, the layout of commit ``df4a06b``. It keeps release 2.0's outline, pins,
grid, supplies and port budgets, and adds the iteration interrupt (``IRQ_STATUS`` bit 2) in its own cells.
Figures marked ``release23_views`` come from its hand-off views, written by ``make views`` and read back
at a small top (``runs/release23_layout.rst``, section Hand-off views), and figures marked
``release23_signoff`` from its sign-off run (``runs/release23_signoff.rst``).

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` and checks them against the layout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``iue.gds``
     - Layout with the standard cells merged. The SRAM cells are empty (see SRAM models below).
   * - ``iue.lef``
     - Abstract: signal pins on their edges, supply straps on M8 and M9, obstructions on every layer
   * - ``iue_ss.lib``, ``iue_ff.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), functional mode
   * - ``iue.v``
     - Final netlist, without taps, fillers and decaps
   * - ``iue_ss.spef``, ``iue_ff.spef``
     - Extracted parasitics. The kit has one set of extraction rules, so both files are the same.
   * - ``iue_func_ss.sdc``, ``iue_func_ff.sdc``, ``iue_shift_ss.sdc``, ``iue_shift_ff.sdc``
     - Block constraints of the functional and the scan shift mode at SS and FF, which stand alone

Each timing model was written in a session with its corner alone loaded, from the functional constraints
without their driving cell, so your own drivers are timed at your top. Its delay arcs carry no on-chip
variation. Apply your derate to the instance as to any cell. Read that way under a top, the models
matched the flat netlist with its SPEF within 0.76 ps at SS and 0.33 ps at FF on every port group
(``release23_views``). Like flat timing in OpenSTA, the models time the inputs of a gate that are
tied to one net one by one, with no delay for their switching together.

Each constraint file stands alone and sources nothing. It gives the block's mean clock arrival at its
corner as the numbers ``clk_arrival`` and ``lite_clk_arrival``, in ps after the clock pin, which are the
figures in the header of that corner's timing model. Every input delay is its budget plus that arrival and
every output delay its budget less it, both counted from the clock edge at the block's pins. Like the
timing models, the files leave out the driving cell, so your own drivers are timed at your top.

Placement and pins
------------------

Place the block unrotated (R0) with its origin on a grid of 0.432 x 2.16 um. That grid is common to the
sites, the rows and the M4 and M5 tracks, so the pins stay on your tracks. Every signal pin is a 0.024 x
0.084 um shape at the die edge. Positions count from the block's south-west corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``m_axis_*`` (131 pins)
     - south
     - M5
     - x 64.668 to 116.124 um
   * - ``clk``, ``rst_n``
     - south
     - M5
     - x 152.028 and 154.140 um
   * - ``s_axis_*`` (131 pins)
     - south
     - M5
     - x 167.580 to 192.540 um
   * - ``scan_in[15:0]``
     - west
     - M4
     - y 3.228 to 6.108 um
   * - ``s_axil_*`` (112 pins)
     - west
     - M4
     - y 6.300 to 104.988 um
   * - ``lite_clk``, ``irq``, ``lite_rst_n``, ``scan_en``
     - west
     - M4
     - y 21.084, 27.612, 35.868 and 46.044 um
   * - ``scan_out[15:0]``
     - west
     - M4
     - y 63.132 to 66.204 um

The single pins and ``scan_out`` on the west edge lie between the AXI4-Lite pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
   * - ``clk``
     - 1.0667 GHz
     - 0.9375 ns
     - The LPDDR5X-8533 clock divided by 8
   * - ``lite_clk``
     - 533 MHz
     - 1.875 ns
     - ``clk`` divided by 2 in the SoC

``lite_clk`` must rise together with every second rising edge of ``clk`` at the block's pins, and both
clocks must come from the same source. The block has no synchronizers between the two domains. Its
timing constraints declare ``lite_clk`` as a generated clock of ``clk``, and every path between the
domains is a single-cycle synchronous path. Requests between the domains are levels held until the
other side acknowledges them, so either phase relation of a ``clk`` edge to the ``lite_clk`` edge is
safe. A ``lite_clk`` from a separate PLL, or one that drifts against ``clk``, is not supported.

The block tolerates the skew below between the rising edges at its two clock pins. Each figure is the worst
slack of the paths between the domains that the skew takes from: the hold of ``clk`` to ``lite_clk``
paths and the setup of ``lite_clk`` to ``clk`` paths when ``lite_clk`` comes late, and the other two
when it comes early (``make cross-domain-slack`` on the parasitics and constraints of
``release23_signoff``, one corner a session; record ``runs/release23_skew.rst``).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``lite_clk`` after ``clk``
     - ``lite_clk`` before ``clk``
   * - SS
     - 86.0 ps
     - 104.0 ps
   * - TT
     - 52.9 ps
     - 65.1 ps
   * - FF
     - 33.1 ps
     - 39.6 ps

Both clocks must run while either reset is asserted, because the resets are synchronous.

Clock arrival
~~~~~~~~~~~~~

The port budgets below count from the block's mean clock arrival at its registers, not from the clock pin.
Clock the registers of your side that face the block so that their clock arrives within the window below
after the edge at the block's ``clk`` pin. The window holds every port budget at that corner with your
side using its budget in full. Inside the block, ``lite_clk`` reaches its flip-flops within 4 ps of
``clk``, so the phase that you deliver at the two pins is the phase at the registers.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival, ``clk``
     - Mean arrival, ``lite_clk``
     - ``lite_clk`` offset at the flip-flops
     - Latency window of your port registers
   * - SS
     - 298.8 ps
     - 299.9 ps
     - 1.1 ps
     - 242.1 to 354.0 ps
   * - FF
     - 173.6 ps
     - 176.8 ps
     - 3.1 ps
     - 157.2 to 221.3 ps

All figures are from ``release23_views`` (the arrivals and the offset from ``make handoff-reports``). The
arrivals of the table are timed with the constraints' driving cell on the clock pins, so they lie above the
numbers in the constraint views (290.5 and 294.1 ps at SS, 169.8 and 174.1 ps at FF) by that cell's delay.
At FF the window is 64 ps wide. At SS its ends are set by the hold of the AXI4-Lite inputs and the setup of
``m_axis_tready``, and at FF by the hold of the AXI4-Lite inputs and of the AXI4-Lite outputs. A top that
clocks its port registers with no latency misses input hold by up to 242 ps at SS, and the interrupt and
stream outputs miss setup by 131 and 182 ps.

Port budgets
------------

Every input and output delay counts from the mean clock arrival above, with a minimum delay of 0 ps. The
stream, AXI4-Lite and interrupt budgets are those of the specification, and the resets and scan ports take
40% of their clock's period. In the constraints every input is driven by a BUFx2_ASAP7_75t_R and every
output drives 5 fF. The constraint files of the views keep the 5 fF load and leave out the driving cell.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - Streams (``s_axis_*``, ``m_axis_*``)
     - ``clk``
     - 420 ps
     - 420 ps
   * - AXI4-Lite (``s_axil_*``)
     - ``lite_clk``
     - 750 ps
     - 750 ps
   * - ``irq``
     - ``clk``
     -
     - 470 ps
   * - ``rst_n``
     - ``clk``
     - 375 ps
     -
   * - ``lite_rst_n``
     - ``lite_clk``
     - 750 ps
     -
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 375 ps
     - 375 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``lite_clk``
     - 750 ps
     - 750 ps

Resets
------

Both resets are synchronous and active low. Each is registered at its pin and spread through a pipelined
tree, so it acts a fixed number of cycles after the pin changes, both when it is asserted and when it is
released.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Tree depth
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - 3 cycles
     - 8 ``clk`` cycles
   * - ``lite_rst_n``
     - ``lite_clk``
     - 2 cycles
     - 4 ``lite_clk`` cycles (8 ``clk`` cycles)

The minimum core reset covers the tree depth of 3 cycles, the in-reset level that the core holds for at
least 2 ``clk`` cycles so that the control registers see it at a ``lite_clk`` edge, and a margin of 3
cycles. The minimum control reset covers its tree depth of 2 cycles and a margin of 2 cycles. Drive
``lite_rst_n`` from a ``lite_clk`` register.

At power-up you must assert both resets together for at least 8 ``clk`` cycles with both clocks running.
Only the two resets together clear the packet-open flags of the streams, and without that the block can
start up dropping input or sending a closing beat.

What each reset does
~~~~~~~~~~~~~~~~~~~~

A core reset (``rst_n`` alone) aborts a run and clears the loaded window. The control registers stay
usable, show the core in reset while it lasts, and refuse ``START`` with SLVERR. The streams keep their
framing. When the reset cut an input packet, the block drops your remaining beats of that packet, up to
and including its ``s_axis_tlast``. You can therefore let the DMA finish the packet it was sending, or
stop it at any beat and send the rest of that packet later. When the reset cut an output packet, the
block closes it with one status beat that carries result code 4, so your receiver sees a short packet
and never joins two packets.

A control reset (``lite_rst_n`` alone) returns ``ITERATIONS``, ``IRQ_ENABLE``, ``IRQ_STATUS`` and
``irq`` to their reset values and drops an AXI4-Lite transfer in progress. The ready and valid outputs
of the AXI4-Lite port stay low until it ends. A run in progress is not disturbed and completes with the
iteration count that its ``START`` took.

Both resets together do both of the above and also clear the packet-open flags, so both streams restart
at a packet boundary. Use this when the DMA engines on both sides are reset too.

Interrupt
---------

``irq`` is a level, active high, driven from a ``clk`` register. It is high while a bit set in
``IRQ_STATUS`` is also enabled in ``IRQ_ENABLE``. Bit 0 is set when a run ends, and bit 1 is also set
when the run failed. Bit 2 is set at the end of every iteration, in the ``lite_clk``
cycle in which ``CYCLES_LAST`` first shows that iteration's count. Clear a bit by writing 1 to it.
``irq`` falls within three ``clk`` cycles after the write completes, so your handler can read
``IRQ_STATUS`` again before it returns. Because ``irq`` is a level in the ``clk`` domain, the interrupt
controller must synchronize it if it runs on another clock.

To budget the filter's time per iteration, enable bit 2 alone, and in the handler read ``CYCLES_LAST``
and then write 4 to ``IRQ_STATUS``. A run of N iterations raises bit 2 N times, the last of them before
bit 0, so a handler that also enables bit 0 sees the last iteration's interrupt first. You have about
450,000 ``clk`` cycles (0.42 ms) at 4 lanes to read ``CYCLES_LAST`` before the next iteration replaces
it. An iteration that stops on a failure raises no bit 2. A run that completes no iteration leaves
``CYCLES_LAST`` as it was, so it can then exceed ``CYCLES_MAX``. Software written for release 2.0 that
writes only bits 0 and 1 of ``IRQ_ENABLE`` sees no new interrupt, because bit 2 is disabled at reset.

Streams
-------

Both streams are 128-bit AXI4-Stream ports without ``tkeep``, ``tstrb``, ``tid`` or ``tuser``. Every
beat is a full beat. Each port is registered next to its pin, so ``s_axis_tready`` and ``m_axis_tvalid``
come from registers and your side can also register them.

.. list-table::
   :header-rows: 1

   * - Stream
     - Rate while ready
     - Beats a window or run
   * - Input, ``PRIOR_INFO`` and ``TRACKS``
     - 1 beat a ``clk`` cycle
     - 1225 and 257
   * - Input, ``POSES``, ``PRIOR_MEAN`` and ``BEARINGS``
     - 1 beat every 2 ``clk`` cycles
     - 33, 33 and 513
   * - Output
     - 1 beat a ``clk`` cycle (the 32 clone beats at half that rate)
     - 1322, or 2 after a failure

The payload of ``POSES``, ``PRIOR_MEAN`` and ``BEARINGS`` goes to 64-bit memories, so each beat takes
two write cycles. A full window therefore takes about 2,640 ``clk`` cycles (2.5 us) on the input stream.
After the last beat of the packet that completes the window, ``s_axis_tready`` is low for at least one
cycle, so that a waiting ``START`` can hold the stream before the next header is taken.

While a run is in progress, ``s_axis_tready`` stays low until the status beat of the output packet has
been accepted. You can start streaming the next window as soon as you like, and it is held until then.
Note that this couples the two streams: if your input DMA must finish before your output DMA starts, the
two wait on each other. Keep the output DMA ready from the moment you write ``START``.

Loading a window and starting a run
-----------------------------------

1. Write ``ITERATIONS`` (1 to 4) and ``IRQ_ENABLE``, if they differ from what you need.
2. Send the five input packets in any order. Each packet must arrive whole and well-formed.
3. Write 1 to ``CONTROL``. You can do this before, during or after step 2, because the run waits until
   the window is complete and the input stream is between packets.
4. Receive the output packet. It ends with the status beat, which carries the result code.
5. Wait for ``irq``, or poll ``STATUS`` until done is set, then clear ``IRQ_STATUS``.

An OKAY response to ``START`` means that the core has taken it, and ``STATUS`` already shows busy. An
SLVERR means that a run was in progress or the core was in reset, and nothing was started.

Every run consumes the window, so you must send all five packets again before the next run, even where
only some of them have changed. Check ``STATUS`` after loading. Bits 20:16 show which packet types have
arrived since the last run, and bit 24 shows that a malformed packet was dropped. A run that is waiting
for a packet that never comes shows busy and waiting, and a core reset ends it.

Supply pins and static drop
---------------------------

The supply pins are the straps of the block's mesh. Connect your grid to the M9 straps. Sign-off fed each
rail over its M9 straps alone.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - First strap
     - Extent
   * - ``VDD``
     - M9
     - 25 vertical, 1.6 um wide, 12 um pitch
     - x 6.88 um
     - y 1.071 to 191.169 um
   * - ``VDD``
     - M8
     - 16 horizontal, 1.6 um wide, 12 um pitch
     - y 6.88 um
     - x 1.08 to 306.882 um
   * - ``VSS``
     - M9
     - 26 vertical, 1.6 um wide, 12 um pitch
     - x 4.28 um
     - y 1.071 to 191.169 um
   * - ``VSS``
     - M8
     - 16 horizontal, 1.6 um wide, 12 um pitch
     - y 4.28 um
     - x 1.08 to 306.882 um

The block's own static drop at SS is 1.37% on ``VDD`` and 1.33% on ``VSS`` (8.65 and 8.40 mV of 0.63 V),
with ideal supplies on the M9 straps and the workload's activity (``release23_signoff``). The drop of your
grid up to the straps adds to it, so your grid can take at most 1.63% on ``VDD`` and 1.67% on ``VSS`` to
stay within 3% per rail. ``make handoff-reports`` writes these figures from the sign-off run's report.

Routing over the block
----------------------

Route nothing over the block. The abstract obstructs M1 to M9 over the whole outline, except M1 to M4 in
the keep-out. In the read-back top, a net between cells west and east of the block was routed around it.

Keep-out for the monitor
------------------------

The keep-out spans x 267.962 to 307.962 um and y 152.240 to 192.240 um of the block and touches its north
and east edges. It holds no cells, rails or taps of the block and no shapes on M1 to M4 or V1 to V4. The
block's signal wires on M5 to M7 and its mesh on M5 to M9 cross it.

The abstract's outline is the whole rectangle, and the kit's technology LEF has no OVERLAP layer to cut
the keep-out from it. Your placer therefore sees the keep-out as taken. Place the monitor there by hand
as a fixed instance (a macro with ``place_macro -allow_overlap``, or fixed cells on legal sites), and keep
all its shapes and pins on M1 to M4. ``check_placement`` then reports each monitor instance as
overlapping the block. Accept that report only for instances that lie wholly in the keep-out.

Bring the monitor's supplies and signals on M1 to M4 across the north or east edge of the block. You
cannot drop vias from the block's M8 and M9 straps to the monitor, because M5 to M7 belong to the block
there. In the read-back top, two cells were placed in the keep-out, fed from the north edge and read out
at the east edge, and routed on M1 to M3 inside it with no violation (``release23_views``).

Scan and shift mode
-------------------

Every flip-flop is a scan flip-flop in one of 16 chains. Chain 15 holds the ``lite_clk`` registers and
chains 0 to 14 the ``clk`` registers. ``scan_en`` reaches the scan flip-flops through a buffer tree from
its pin and is never registered. Drive it from your test controller and hold it at 0 in functional use.

In shift mode the tester drives both clock pins in phase at 200 MHz (5 ns) with ``scan_en`` at 1. The shift
constraints give every port 2,000 ps of input and output delay. The Liberty models cover the functional
mode only, so time shift mode at your top from the netlist, the SPEF and ``iue_shift_ss.sdc`` or
``iue_shift_ff.sdc``.

SRAM models
-----------

The 19 SRAM macros (``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_128x64`` and ``fakeram7_256x32``)
have typical Liberty views only, which serve both corners under a 10% derate, so every figure on an SRAM
path is an estimate. Their power was taken as 3 mW for each 256 x 128 bank and 2 mW for each other macro,
which is an estimate too. The kit has no layout of them, so their cells in the GDS are empty, and a DRC or
LVS run at your top treats them as black boxes. Every port is registered next to its pin, so no arc of the
timing models passes through an SRAM.

Throughput
----------

The block is not signed off for throughput. A full-window iteration takes the cycles below, against the
specification's 180,000 x 8 / ``LANES``. The count at 4 lanes is that of the bench run ``workload`` of
``release23_signoff``, equal to the cycle-exact model, and the others are the model's.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cycles
     - Target
   * - 4
     - 449,153
     - 360,000
   * - 8
     - 245,976
     - 180,000
   * - 10
     - 246,023
     - 144,000

Lanes past 8 give no speed, because the wide kernels and the streams of the microprogram use at most
eight lanes. The engine and its microprogram set these figures: the relinearization and the recovery
bind, and the specification's figure is out of reach with this engine's plan, because the recovery
recomputes each observation.
