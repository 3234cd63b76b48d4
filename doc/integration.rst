Integration notes
=================

Burgdorf-IUE is one flat hard macro with two clocks, two resets, two 128-bit AXI4-Stream ports, one
AXI4-Lite slave and a level interrupt. You load a window on the input stream, start a run through the
control registers, and collect the results on the output stream. The ports, packets and registers are
specified in the Interface specification, and the numbers below that it also gives are repeated only for
convenience.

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

Both clocks must run while either reset is asserted, because the resets are synchronous.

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
iteration count that it latched at its start.

Both resets together do both of the above and also clear the packet-open flags, so both streams restart
at a packet boundary. Use this when the DMA engines on both sides are reset too.

Interrupt
---------

``irq`` is a level, active high, driven from a ``clk`` register. It is high while a bit set in
``IRQ_STATUS`` is also enabled in ``IRQ_ENABLE``. Bit 0 is set when a run ends, and bit 1 is also set
when the run failed. Clear a bit by writing 1 to it. ``irq`` falls within three ``clk`` cycles after the
write completes, so your handler can read ``IRQ_STATUS`` again before it returns. Because ``irq`` is a
level in the ``clk`` domain, the interrupt controller must synchronize it if it runs on another clock.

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
