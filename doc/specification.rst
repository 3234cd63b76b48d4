Burgdorf-IUE specification
==========================

Burgdorf-IUE runs the camera update of the robot's visual-inertial filter as a Gauss-Newton loop in
hardware. You stream in a window of 16 pose clones, up to 64 feature tracks with up to 16 observations
each, and the prior information of the 96 clone states. The engine then runs one to four iterations and
streams out the corrected clones and features with the final Cholesky factor. The block is one flat
ASAP7 hard macro at 1.0667 GHz with 19 SRAM macros.

This page gives the plan of the block: its units, clocks, memories and floorplan. The other pages give
the detail.

.. list-table::
   :header-rows: 1

   * - Page
     - Contents
   * - ``interface.rst``
     - Ports, packets, registers, resets, and the outcome wherever requests meet
   * - ``engine.rst``
     - The micro-instruction set, the memories as the engine sees them, and the timing of every result
   * - ``algorithm.rst``
     - The Gauss-Newton iteration and the order of every operation, as the reference model fixes it
   * - ``arithmetic.rst``
     - FP32 semantics, the FMA pipeline and the reciprocal unit
   * - ``microarchitecture.rst``
     - How the RTL realizes the engine, cycle by cycle
   * - ``engine2_rtl.rst``
     - The engine's streamer, lane reciprocal, skewed predicate and split accesses in detail, and their tests
   * - ``integration.rst``
     - What an SoC integrator needs: clocks, resets, interrupt, stream usage
   * - ``design_review.rst``
     - The review of the plan and the test or run that covers each finding

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - FMA lanes
     - ``iue_lane``, ``iue_fma``
     - ``LANES`` FP32 fused multiply-add pipelines, each with a 32-entry register file, operand
       registers and a result register. ``FMA_LATENCY`` is 4 cycles.
   * - Reciprocal unit
     - ``iue_rcp``
     - Reciprocal and reciprocal square root, one result a cycle, from a 384-entry interpolated table
       and one Newton step
   * - Operand crossbar
     - ``iue_xbar``
     - Hessian bank words to and from the lanes, the broadcast register and its registered tree
   * - Observation front end
     - ``iue_frontend``
     - Paths of the track table, bearing and pose memories to the lanes
   * - Phase sequencer
     - ``iue_seq``, ``iue_ucode_rom``
     - Issues one micro-instruction a cycle from the microprogram, runs the loops and the checks, and
       counts cycles
   * - Streams
     - ``iue_stream_in``, ``iue_stream_out``
     - Unpack input packets into the memories and pack the output packet
   * - Control
     - ``iue_csr``, ``iue_run_control``
     - AXI4-Lite registers on ``lite_clk`` and the run handshake on ``clk``
   * - Wrappers
     - ``iue_sram_*``, ``iue_clock_gate``, ``iue_reset_tree``
     - One wrapper for each SRAM size, the clock gate and the reset trees

The microprogram is generated with the reference model from one description of the algorithm. The
model executes the same ROM words cycle by cycle, so the RTL and the model agree on every bit of the
results and on the cycle count. Every result element is computed in one lane, by a chain of operations
in the model's order, so the results do not depend on ``LANES``. Only the cycle count does.

Clocks and resets
-----------------

``clk`` is the core clock at 1.0667 GHz (0.9375 ns), one eighth of the LPDDR5X-8533 rate, so the
streams need no crossing. ``lite_clk`` runs at 533 MHz and comes from the SoC's divider, rising with
every second ``clk`` edge. The constraints make it a generated clock of ``clk`` on its own port, so
every path between the two domains is timed as a synchronous single-cycle path and needs no
synchronizer. A request between the domains is a level held until the other side acknowledges it, so
the 2:1 phase can neither drop nor double it. The ``lite_clk`` tree is balanced to the insertion delay
of the ``clk`` tree.

Both resets are synchronous and active low. Each is registered at its pin and spread by a pipelined
tree of cloned registers. Every clock gate takes its domain's reset leaf and is forced open while it is
asserted, because a synchronous reset never reaches registers behind a closed gate. Only control and
valid registers are reset. ``interface.rst`` gives what each reset does and its minimum length.

In the ``shift`` mode the tester drives both clocks at 200 MHz with ``scan_en`` at 1. Every flip-flop
is a scan flip-flop, in 16 chains that never mix ``clk`` and ``lite_clk``. ``scan_en`` is a buffered net
from its pin and is never registered, because a scan register on it would turn shifts into captures.

Timing targets
--------------

All targets hold at SS, 0.63 V, 100 C, and hold also at FF.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``clk`` period
     - 0.9375 ns
   * - ``lite_clk`` period
     - 1.875 ns
   * - Setup and hold uncertainty
     - 28 ps and 8 ps
   * - Stream input and output delay
     - 420 ps
   * - AXI4-Lite input and output delay
     - 750 ps
   * - ``irq`` output delay
     - 470 ps
   * - Scan shift clock
     - 5 ns
   * - On-chip variation
     - 5% early and late, on cells and nets
   * - SLVT share
     - at most 32% of cells
   * - Register fanout after cloning
     - at most 24 loads
   * - FMA stage balance
     - longest path into each FMA pipeline register between 70% and 100% of the setup budget
   * - Pivot path
     - at most 24 cycles from the diagonal's SRAM read to its reciprocal square root at every lane
   * - Throughput
     - at most 180,000 x 8 / ``LANES`` cycles for a full-window iteration

Port delays count from the mean clock arrival at the block's registers, so every port is registered
next to its pin.

Memories
--------

All SRAMs are single ported, with one read or one write a cycle. The wrapper registers the address,
write enable and write data next to the macro, and registers the read data at the macro's output,
because the 218 ps access leaves too little of the cycle for the crossbar.

.. list-table::
   :header-rows: 1

   * - Function
     - Macro
     - Count
     - Contents
   * - Hessian banks
     - ``fakeram_256x128``
     - 12
     - Working triangle with the gradient row (rows 0 to 101), scratch (102 to 127), prior (128 to
       229), free (230 to 255)
   * - Track table
     - ``fakeram_256x128``
     - 1
     - Anchor, inverse-depth parameters and mask of 64 tracks
   * - Bearings
     - ``fakeram_256x64``
     - 4
     - Bearing of track t in clone k, in bank k mod 4
   * - Poses
     - ``fakeram7_128x64``
     - 1
     - Current estimate and prior mean of the 16 clones
   * - Gradient and step
     - ``fakeram7_256x32``
     - 1
     - Gradient, step, pivot reciprocals and scratch

Floorplan
---------

The outline is a 1.6:1 rectangle sized for 62% starting utilization, counting standard cells and
macros over the core. The macros take 21,779 um2 (13 x 1,404.5, 4 x 702.2, 361.2 and 351.1). The
outline was fixed at RTL freeze at 307.962 x 192.240 um (59,203 um2), and the floorplan script takes
it as fixed figures. Utilization therefore rises above 62% when cells are added, and the floorplan
check reports it.

The macro plan is computed from the macro sizes at that outline. Ten Hessian banks stand along the
north edge as five face-to-face pairs, each pair sharing one pin channel, and the pair channels share
the whole width of the row. East of the row stand three
columns, each with its pin channel on its west side: the last two Hessian banks at full height, west of
the 40 x 40 um keep-out for the SoC's process and voltage monitor, then the track table with one
bearing bank, then the other three bearing banks, both below the keep-out. The pose and gradient banks
face each other at the south, just west of the east columns, because their read data joins that of the
track table and the bearing banks in one select there. The lanes form a row under the Hessian row, with the crossbar between them. The
sequencer and the reciprocal unit sit at the centre below the lanes, so the broadcast reaches both ends
of the lane row in two registered hops. The input stream sits at the south-east near its pins, the
output stream at the south-west, and the control registers at the west beside their pins.

Standard-cell rails run on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9, which carry power
alone and hold the block's supply pins. Straps over the macros join their M4 supply pins. The keep-out
has placement and M1 to M4 routing blockages. Signals route on M1 to M7.

The sizes that synthesis gave, and the outline that follows from them, are in the run records under
``runs/``.

Size
----

The block is planned at about 108,000 synthesized standard cells at 4 lanes. The requirements estimate
about 80,000 cells at 8 lanes, which is about 47,000 at 4, for a leaner engine. Engine 2 keeps the
function and spends its cells on throughput: register files of 32 entries in every lane, a reciprocal
unit that serves the lanes one a cycle, a streamer, and a microprogram of 4,105 words held as logic.
The table gives the units of release 2.0's synthesized netlist (107,094 cells, ``make unit-cells``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Reason for its size
   * - Lanes 0 to 3
     - 49,913
     - 7,540
     - Each lane holds a 32-entry register file of FP32 words, its FMA pipeline and its skew logic
       (12,162 to 12,808 cells a lane)
   * - Crossbar and reciprocal unit
     - 25,650
     - 2,388
     - Selects between 12 Hessian banks and the lanes, broadcast registers, and the shared reciprocal
       with its return tree
   * - Microprogram ROM and skip table
     - 11,001
     - 0
     - 4,105 words of 139 bits synthesized as logic
   * - SRAM wrappers
     - 6,445
     - 4,240
     - Address, data and read registers beside each of the 19 macros
   * - Sequencer
     - 4,234
     - 955
     - Fetch, loops, address registers and the commit pipeline
   * - Output stream
     - 3,726
     - 1,297
     - Result packing and its buffer
   * - Streamer and its table
     - 3,509
     - 468
     - The stream expansion of the Schur and factor updates
   * - Control registers, input stream, front end, resets, ports
     - 2,616
     - 876
     - Control and the input side

The locked sign-off limits give 160,000 cells, above this plan, and the size check passes.
