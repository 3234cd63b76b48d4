Interface
=========

Burgdorf-IUE takes a window of clone poses, feature tracks, bearings and prior information on its input
stream, runs one to four Gauss-Newton iterations when you write START, and returns the corrected clones,
the corrected features and the final Cholesky factor on its output stream. The control registers sit on
AXI4-Lite at half the core clock. This page gives everything that is seen at the ports and registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     -
     - Core clock, 1.0667 GHz (0.9375 ns)
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - Core reset, active low, synchronous
   * - ``lite_clk``
     - 1
     - in
     -
     - AXI4-Lite clock, ``clk`` divided by 2, rising with every second ``clk`` rising edge
   * - ``lite_rst_n``
     - 1
     - in
     - ``lite_clk``
     - Control reset, active low, synchronous
   * - ``s_axis_tdata``
     - 128
     - in
     - ``clk``
     - Input stream data
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - 1 each
     - in
     - ``clk``
     - Input stream valid and last beat
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - Input stream ready
   * - ``m_axis_tdata``
     - 128
     - out
     - ``clk``
     - Output stream data
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - 1 each
     - out
     - ``clk``
     - Output stream valid and last beat
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk``
     - Output stream ready
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - 12 each
     - in
     - ``lite_clk``
     - Byte address, bits 1:0 ignored
   * - ``s_axil_awprot``, ``s_axil_arprot``
     - 3 each
     - in
     - ``lite_clk``
     - Ignored
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``, ``s_axil_arvalid``, ``s_axil_rready``
     - 1 each
     - in
     - ``lite_clk``
     - Handshakes
   * - ``s_axil_wdata``
     - 32
     - in
     - ``lite_clk``
     - Write data
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``lite_clk``
     - Write strobes
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid``
     - 1 each
     - out
     - ``lite_clk``
     - Handshakes
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - 2 each
     - out
     - ``lite_clk``
     - Response: OKAY (0), SLVERR (2), DECERR (3)
   * - ``s_axil_rdata``
     - 32
     - out
     - ``lite_clk``
     - Read data
   * - ``irq``
     - 1
     - out
     - ``clk``
     - Interrupt, level, active high
   * - ``scan_en``
     - 1
     - in
     - both
     - Scan shift enable, held at 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - both
     - Scan chains (``scan_out`` is 0 until the chains are stitched)

Every stream beat is 128 bits wide and carries four FP32 values. Value 0 is in bits 31:0 and value 3 in
bits 127:96. All numbers are IEEE-754 binary32 with the semantics given in the arithmetic section of the
specification.

Input packets
-------------

An input packet is a header beat followed by its payload beats. The header holds the packet type in bits
7:0 of value 0 and the payload length in beats in bits 31:16 of value 0. Bits 15:8 of value 0 and values
1 to 3 of the header are ignored. ``s_axis_tlast`` must be asserted on the last payload beat and on no
other beat.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Payload beats
     - Contents, in order
   * - 0x01
     - ``POSES``
     - 32
     - Current estimate of clone 0 to 15, two beats each: (qw, qx, qy, qz), (px, py, pz, 0)
   * - 0x02
     - ``PRIOR_MEAN``
     - 32
     - Prior mean of clone 0 to 15, same layout as ``POSES``
   * - 0x03
     - ``PRIOR_INFO``
     - 1224
     - Prior information matrix, one Hessian word a beat, in the packed layout below
   * - 0x04
     - ``TRACKS``
     - 256
     - Tracks 0 to 63, four beats each, in the track layout below
   * - 0x05
     - ``BEARINGS``
     - 512
     - Bearings, two observations a beat: (u, v) of observation 2n in values 0 and 1, of 2n+1 in values 2 and 3

Observation n belongs to track n div 16 and clone n mod 16. A bearing is the normalized image coordinate
(x/z, y/z) of the feature in the clone's camera frame. A clone that did not observe the track has its bit
clear in the track's mask, and its bearing is ignored.

While the block does not hold the stream for a run, the input takes one beat a ``clk`` cycle for
``PRIOR_INFO`` and ``TRACKS`` and one beat every two cycles for the other types. ``s_axis_tready`` can
also be low for one cycle before the last beat of the packet that completes the window.

A packet is malformed when its type is unknown, when its length differs from the table, or when
``s_axis_tlast`` comes early or late. A malformed packet sets the stream error bit in ``STATUS``, clears the
loaded bit of its type, and is dropped up to and including its ``s_axis_tlast`` beat. Payload beats within
the length of the table are written as they arrive, up to and including an early ``s_axis_tlast`` beat,
and those words stay written. Beats past that length are never written. The header of a known type
clears the loaded bit of that type, and a well-formed last beat sets it again. The stream error bit is
cleared when a run starts and by a core reset.

Track layout
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - Value 0
     - Value 1
     - Value 2
     - Value 3
   * - 0
     - anchor px
     - anchor py
     - anchor pz
     - 0
   * - 1
     - anchor qw
     - anchor qx
     - anchor qy
     - anchor qz
   * - 2
     - alpha
     - beta
     - rho
     - mask
   * - 3
     - 0
     - 0
     - 0
     - 0

The anchor is the camera pose in which the feature was first seen, fixed for the window. The feature
position in the world is anchor p + R(anchor q) (alpha, beta, 1) / rho. The mask is an unsigned integer
in bits 15:0 of value 3 (bits 31:16 zero), with bit k set when clone k observed the track. A track whose
mask is zero takes no part in the run, and its values are returned unchanged. A track with a nonzero
mask must have at least two bits set.

Packed Hessian layout
~~~~~~~~~~~~~~~~~~~~~

The 96 x 96 information matrix is symmetric and only its lower triangle is stored, column by column. The
gradient is carried as a 97th row, so column j holds rows j to 96, that is 97 - j values. Each column is
padded with zeros to a multiple of four values, so no word holds two columns. Column j starts at word
``column_start[j]``, the sum of ceil((97 - i) / 4) for i below j, and the triangle fills 1224 words.
Value r of word ``column_start[j] + w`` is row j + 4w + r of column j. For the prior information the
97th row is ignored on input.

Output packet
-------------

When a run ends, the engine sends one packet: a header beat, the payload and one status beat, which is
always the beat with ``m_axis_tlast``. A run that ends in a failure sends the header and the status beat
only.

.. list-table::
   :header-rows: 1

   * - Part
     - Beats
     - Contents
   * - Header
     - 1
     - Value 0: type 0x81 in bits 7:0, payload length in bits 31:16 (1320, or 0 after a failure), all
       other bits 0
   * - Clones
     - 32
     - Corrected clone poses, the ``POSES`` layout
   * - Features
     - 64
     - Track 0 to 63: (alpha, beta, rho, mask)
   * - Factor
     - 1224
     - The Cholesky factor L of the last iteration with the solved gradient row, in the packed layout. A
       zero in a column that is not a multiple of four is sent as +0.
   * - Status
     - 1
     - Value 0: 0x5EA10000 + result code, value 1: column or track, value 2: iterations done, value 3: cycles of the longest iteration, 0 when the run completed no iteration

Result codes: 0 complete, 1 non-positive pivot of the reduced Hessian (value 1 gives the column), 2
non-positive pivot of a feature block (value 1 gives the track), 3 NaN or infinity in a phase (value 1
gives the phase number), 4 aborted by a core reset.

Streams and runs
----------------

The window is complete when a well-formed packet of each of the five input types has arrived since the
last run started or since the last core reset. You can write ``START`` at any time while the engine is
idle. The run then waits until the window is complete, so a start that overtakes the last input beats is
safe. A run starts only between input packets: when a further packet is open once the window is
complete, the run waits for its ``s_axis_tlast``. From the cycle a run starts until the status beat of its
output packet is accepted, ``s_axis_tready`` is low, so a following window cannot overwrite the prior or
the poses in use. A packet that is held there continues where it stopped.

Control registers
-----------------

The registers are 32 bits wide at word addresses. A write to an unlisted address and a read of one get
DECERR. A write to a read-only register gets SLVERR and changes nothing. ``wstrb`` must be 0xF, and
any other value gets SLVERR. Where several of these apply, DECERR takes precedence over SLVERR. Bits 1:0
of the address are ignored, so 0x00B reads ``ITERATIONS``. Register bits that the table does not list are
ignored on writes and read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x49554500 + LANES
     - Bits 31:8 ASCII "IUE", bits 7:0 the lane count, 4 to 10 (Integration notes, section Throughput,
       gives the speed of each)
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - Bit 0 ``START``: writing 1 starts a run; reads return 0
   * - 0x008
     - ``ITERATIONS``
     - RW
     - 1
     - Bits 2:0 the iteration count, 1 to 4, which a run takes from here when its ``START`` is taken. A
       write of any other value gets SLVERR and changes nothing.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x4
     - Bit 0 busy, bit 1 waiting (from the take of ``START`` until the run starts), bit 2 core in reset, bit 3 done, bits 7:4 result code, bits 15:8 column, track or phase, bits 20:16 loaded bits of packet types 1 to 5, bit 24 stream error
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bit 0 done, bit 1 failure, bit 2 iteration
   * - 0x014
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - Bit 0 done, bit 1 failure, bit 2 iteration; ``irq`` is high while any bit set here is also enabled
   * - 0x018
     - ``CYCLES_LAST``
     - RO
     - 0
     - ``clk`` cycles of the last iteration completed, taken at the end of each iteration; a run that completes no iteration leaves it as it was, so it can exceed ``CYCLES_MAX``
   * - 0x01C
     - ``CYCLES_MAX``
     - RO
     - 0
     - ``clk`` cycles of the longest iteration of the last run, 0 when the run completed no iteration
   * - 0x020
     - ``CYCLES_RUN``
     - RO
     - 0
     - ``clk`` cycles from the start of the last run to its status beat
   * - 0x024
     - ``ITER_DONE``
     - RO
     - 0
     - Iterations completed in the last run

A ``START`` written while a run is in progress or while the core is in reset gets SLVERR and is dropped.
Otherwise the write response waits until the core has taken the start, so ``STATUS`` shows busy when
OKAY arrives, and a core reset before the take turns the response into SLVERR. A write of 0 to
``CONTROL`` gets OKAY and does nothing. ``ITERATIONS`` takes only the whole 32-bit values 1 to 4.
``STATUS`` done is cleared by the next ``START``. The result code and the column, track or phase in
``STATUS`` change when the engine finishes, before the output packet's header, and hold until the next
run's engine finishes or a core reset.

While a run is in progress, ``CYCLES_MAX`` and ``ITER_DONE`` keep the last run's values until the engine
finishes, and ``CYCLES_RUN`` counts up from the cycle the run starts (window complete and the engine
started) to the cycle its status beat is accepted, and saturates at 0xFFFFFFFF.

``IRQ_STATUS`` bit 0 is set at the end of every run, and bit 1 is set with it when the result code is
nonzero. ``STATUS`` done and ``IRQ_STATUS`` bits 0 and 1 are set at the first ``lite_clk`` edge that is
two or more ``clk`` cycles after the ``clk`` edge that accepts the status beat. Bit 2 is set at the end
of every iteration that completes, in the ``lite_clk`` cycle in which ``CYCLES_LAST`` first shows that
iteration's count. An iteration is complete at the ``lite_clk`` edge that first samples its count in
``CYCLES_LAST``. A read of ``CYCLES_LAST`` made after bit 2 is seen set returns the count of the
iteration that set it or of a later one, unless a core reset has cleared ``CYCLES_LAST`` in between. A
write takes effect at the ``lite_clk`` edge after both its handshakes have completed, which for every
register but ``CONTROL`` is the edge that raises its write response. A bit that is set and cleared in the
same ``lite_clk`` cycle stays set. ``irq`` follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` within three ``clk``
cycles.

The last iteration of a run sets bit 2 like every other, and bit 0 is set later, when ``STATUS`` done
rises after the run's output packet. A run of N iterations therefore sets bit 2 N times and bit 0 once,
with the last bit 2 ahead of bit 0. An iteration that stops on a pivot or NaN failure does not
complete, so it sets no bit 2, and the run ends with bits 0 and 1. Software that takes the iteration
interrupt and then reads ``CYCLES_LAST`` sees every count, provided that it reads before the next
iteration ends (about 450,000 ``clk`` cycles at 4 lanes).

A read and a write that reach one register in the same ``lite_clk`` cycle are both answered, and the read
returns the value before the write. Writes are taken in the order their address and data handshakes
complete, and the AXI4-Lite slave has one outstanding write and one outstanding read.

Resets
------

Both resets are synchronous and active low. Each is registered at its pin and spread by a pipelined tree,
so it acts a fixed number of cycles after its pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Acts after
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 3 ``clk`` cycles
     - 8 ``clk`` cycles
     - Aborts a run, empties the pipelines, clears the loaded bits and the stream error, holds
       ``s_axis_tready`` and ``m_axis_tvalid`` low, sends the in-reset level to the control registers
       for at least two ``clk`` cycles, and holds ``irq`` low while it acts (``irq`` follows
       ``IRQ_STATUS`` again within three ``clk`` cycles after it)
   * - ``lite_rst_n`` alone
     - 2 ``lite_clk`` cycles
     - 4 ``lite_clk`` cycles
     - Returns ``ITERATIONS``, ``IRQ_ENABLE``, ``IRQ_STATUS`` and ``irq`` to their reset values, drops a
       write or read in progress and holds the AXI4-Lite ready and valid outputs low. A run in progress
       completes with the iteration count that its ``START`` took. A ``START`` that the core has taken
       before the control reset acts starts its run, and its write response is lost. Read ``STATUS`` to
       tell.
   * - both
     - as above
     - 8 ``clk`` cycles
     - Both effects. The packet-open flags of both streams are cleared in every ``clk`` cycle in which
       both resets act, each from the cycle that Acts after gives.

Each stream keeps a packet-open flag that is set by an accepted beat without ``tlast`` and cleared by an
accepted beat with ``tlast``. A reset of one domain alone leaves the flags as they are. After a core reset
with the input flag set, the input side drops beats up to and including the next ``s_axis_tlast``. After
a core reset with the output flag set, the output side first sends one status beat with result code 4
and ``m_axis_tlast``, which closes the open packet. The receiver can tell it from a complete packet by
the result code.

After a core reset with the output flag set, the closing beat is sent as soon as the reset ends. Its
value 0 is 0x5EA10004 and values 1 to 3 are 0.

During a core reset the control registers see the core in reset (``STATUS`` bit 2). A ``START`` written
then gets SLVERR. After the reset, ``STATUS`` shows the core idle with done clear. ``STATUS`` and the
``CYCLES_LAST``, ``CYCLES_MAX``, ``CYCLES_RUN`` and ``ITER_DONE`` registers show the state of the core,
so a core reset clears them and a control reset alone leaves them as they are.

The interrupt bits follow one rule in both resets, bit 2 as bits 0 and 1. A core reset alone leaves
``IRQ_ENABLE`` and ``IRQ_STATUS`` as they are. It aborts the iteration in progress, which then sets no
bit 2, and clearing ``CYCLES_LAST`` sets none either. A control reset alone clears both registers and
``irq``. An event that falls while ``lite_rst_n`` acts is lost: a run that ends, or an iteration that
completes, in that time sets no bit, and the iterations that complete after the reset set bit 2 again.
