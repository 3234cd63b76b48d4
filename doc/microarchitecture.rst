Microarchitecture
=================

The engine executes the microprogram of the Engine specification in the order and at the cycles that
the specification fixes, so the RTL and the model agree bit for bit and cycle for cycle. This page
shows how the pipelines are built to land every result at its stated cycle, and how the operands
reach the lanes across the SRAM field. It describes release 1.0's engine. Engine 2, the engine under
``rtl/`` now, keeps these pipelines and adds what the Engine 2 RTL guide describes.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_engine``
     - ``iue_engine``
     - The engine, below the top ``iue`` beside the control registers, run control and streams
   * - ``u_engine.u_seq``
     - ``iue_seq``
     - Fetch, instruction register, address registers, loop stack, lane limit, checks, commit stage,
       iteration cycle counters, lane control clones
   * - ``u_engine.u_seq.u_rom``
     - ``iue_ucode_rom``
     - Microprogram ROM, generated with the model
   * - ``u_engine.u_seq.u_skip``
     - ``iue_ucode_skip``
     - Address after the end of each loop, for loops with a count of zero
   * - ``u_engine.g_lane[l].u_lane``
     - ``iue_lane``
     - Register file, mask, sticky bit, operand registers, ``iue_fma``, load and store registers, clock gate
   * - ``u_engine.u_xbar``
     - ``iue_xbar``
     - Hessian bank requests, store and load selects, ``bc`` with ``iue_rcp`` and the broadcast tree
   * - ``u_engine.u_frontend``
     - ``iue_frontend``
     - Track, bearing, pose and gradient requests and their read word
   * - ``u_hbank[b].u_sram``, ``u_track``, ``u_bearing_0`` to ``u_bearing_3``, ``u_pose``, ``u_gradient``
     - ``iue_sram_*``
     - The 19 SRAM wrappers, in the top

Issue
-----

The sequencer fetches one ROM word a cycle into its instruction register. The cycle in which a word
sits in the instruction register is its issue cycle t. The address registers, the limit, ``bc`` and the
checks live in the sequencer and the crossbar at the centre and act in cycle t.

The lanes act one cycle later. The sequencer decodes the lane fields of the instruction (operand codes,
lane mode, predicate bit index, limit, memory and transfer fields) and registers them at the end of t in
one clone for each pair of lanes. Each lane therefore reads its register file, mask and ``bc`` view in
cycle t+1. Every lane path below is counted from that cycle, so the one-cycle shift cancels out in all
results.

Timing of each writer
---------------------

The table lists the registers that each writer passes through. A value "visible in cycle n" is the
output of a register that was loaded at the end of cycle n-1. An instruction issued in cycle s reads a
lane value in cycle s+1 and a centre value in cycle s.

.. list-table::
   :header-rows: 1

   * - Writer issued in cycle t
     - Path, with the cycle at whose end each register is loaded
     - Visible to an FMA issued at
   * - ``FMA``
     - Operand registers (t+1), FMA stages (t+2 to t+5, result register at t+5), ``rf`` (t+6)
     - t+6 (reads ``rf`` in t+7)
   * - ``LOAD_LANES``, ``LOAD_ONE``, ``LOAD_ALL``
     - Request (t), bank and row (t+1), bank request (t+2), request at the wrapper (t+3), wrapper
       registers (t+4), macro access (t+5), read data register (t+6), lane load register ``L1`` (t+7),
       ``rf`` (t+8)
     - t+8
   * - ``BC_IMM``
     - ``bc`` (t), broadcast stages 1, 2 and 3 (t+1 to t+3)
     - t+3
   * - ``BC_LANE``
     - Lane transfer register (t+1), collected value (t+2), ``bc`` (t+3), broadcast stages (t+4 to t+6)
     - t+6, and ``RCP`` and checks at t+4
   * - ``LOAD_BC``
     - As a load up to the read data register (t+6), then the word of lane 0's select, its entry, ``bc``
       (t+7), broadcast stages (t+8 to t+10)
     - t+10, and ``RCP`` and checks at t+8
   * - ``RCP``, ``RSQRT``
     - ``iue_rcp`` takes ``bc`` in cycle t, its result register is loaded at the end of t+5 with
       ``RCP_LATENCY`` = 6, and ``bc`` at t+6
     - t+9, and ``RCP`` and checks at t+7
   * - ``MASK_LOAD``
     - ``mask`` (t+1)
     - predicate at t+1
   * - ``STORE_LANES``, ``STORE_ONE``
     - Word read from ``rf`` into the store register (t+3), wrapper registers (t+4), macro write (t+5)
     - a load issued at t+1 reaches the macro one cycle later

Stores read the register file two cycles after the lane issue, and the model takes t+2 as the read
cycle of a store, so a store sees every write that has landed by then and none that is still in flight.
The late read saves one 128-bit register a lane.

Every memory operation reaches its wrapper in cycle t+4, so two operations never meet at a macro. The
lanes of a lane access use word indices ``ar + offset + l``, which the bank split turns into bank
(``r + l``) mod 12 and row ``q`` or ``q + 1``, where ``q`` and ``r`` are the quotient and remainder of
the index by 12. The split multiplies the index over four by 683 and shifts by 11, which gives the exact
quotient by three for every index below 8192.

A value loaded from the track, bearing, pose or gradient memory reaches the lanes by the same ``L1``
register. Narrow words are replicated over the four values of the 128-bit word, so register entry e
always takes value e mod 4 and the lane needs no alignment.

The ``rf`` entry of an ``FMA`` and of a load can be written in the same cycle when the entries differ.
The model rejects two writes that land on one entry in one cycle, and the lane then gives the FMA
priority.

Broadcast tree
--------------

``bc`` sits at the centre of the lane row next to ``iue_rcp``. Three register stages carry it to the
lanes, so an FMA reads the value that ``bc`` held two issue cycles earlier, as the specification
requires. The stages are cloned as follows, so that no register drives more than 24 loads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers of 32 bits
     - Loads of each bit
   * - ``bc``
     - 1
     - 2 stage 1 clones, ``iue_rcp``, the pivot check
   * - 1
     - 2 (west and east half)
     - Up to 2 stage 2 clones
   * - 2
     - ceil(``LANES`` / 4)
     - 2 stage 3 clones
   * - 3
     - ceil(``LANES`` / 2), one for each pair of lanes
     - 2 lanes, 3 operand selects each (6 loads)

The lane control fields take the same path as stage 3, one register for each pair of lanes.

Pivot path
----------

The factor reads a diagonal with ``LOAD_BC`` and issues ``RSQRT`` in the first cycle that sees it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - t
     - ``LOAD_BC`` issues
   * - t+5
     - The macro reads the diagonal
   * - t+7
     - ``bc`` takes the diagonal at the end of the cycle
   * - t+8
     - ``RSQRT`` and ``PIVOT_CHECK`` issue and read ``bc``
   * - t+14
     - ``bc`` takes the reciprocal square root at the end of the cycle
   * - t+17
     - Every lane's stage 3 register holds it at the end of the cycle

From the SRAM read to the reciprocal square root at every lane this is 12 cycles, within the 16 that the
plan budgets and the specification's limit of 24. A diagonal that comes by ``LOAD_LANES`` and
``BC_LANE`` takes 16 cycles.

Sequencer
---------

The program counter addresses the ROM, and the word goes into the instruction register. A loop pushes its
start address and count when it issues. The fetch stage handles the end of a loop body in the cycle it
fetches the word with ``loop_end``, using the loop stack as it will be once the instruction in issue has
acted, so branching back costs no cycle. Each stack level keeps a flag that its remaining count is above
one, and each address register keeps flags for zero and above one, so the fetch decision needs no
compare.

A loop whose count is zero skips its body without a lost cycle. The ROM holds no end address, so a
generated table (``iue_ucode_skip``) gives the address after the matching end for each loop address.
When a loop with a count of zero issues, the sequencer fetches from that address in the same cycle
instead of the program counter. The table is generated from the same program as the ROM, and ``make rom``
regenerates both.

Address registers, the limit and the loop stack are cleared when a run starts, the limit to ``LANES``.
The masks and sticky bits in the lanes are cleared with them. Register files and memories keep their
contents.

Checks and the end of a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``PIVOT_CHECK`` and ``FEATURE_PIVOT_CHECK`` compare ``bc`` in the issue cycle. ``NAN_CHECK`` needs the
sticky bits of every lane, which the lanes read in t+1 and the sequencer collects in t+2. All control
effects therefore pass a commit stage two cycles behind issue: iteration begin and end, ``END`` and the
outcome of every check. The cycle counter is sampled at commit, so the iteration lengths equal the
model's issue-cycle differences.

A failing pivot check or ``END`` stops the fetch at once. A failing ``NAN_CHECK`` is known two cycles
late, and the two instructions behind it have already issued. Their register-file and memory writes do
take place, but a failed run returns its status only, and the next run needs a new window, so you never
see them. ``engine_done`` rises three cycles after ``END`` or the failing check issues, which makes the
engine's run four cycles longer than the model's cycle count.

Memory ports and the streams
----------------------------

The streams use the memories only while no run is in progress. Each memory port is shared as follows.

.. list-table::
   :header-rows: 1

   * - Request
     - Path
   * - Stream write
     - Bank split and request register, then the wrapper in the next cycle. Hessian write data takes the
       store slot of lane 0, which is idle outside a run, so the banks need no extra data input.
   * - Stream read
     - Request register, wrapper, read data register, then the ``L1`` register of lane 0. The stream
       reads its data 5 cycles after its request (``READ_LATENCY`` of ``iue_stream_out``).
   * - Engine
     - As in the timing table, at the wrapper in cycle t+4

Two assertions in ``iue_xbar`` and ``iue_frontend`` guard the sharing. One fails when an engine request
and a stream request reach one macro in the same cycle. The other fails when a word is read while a
write to it from the other issuer is pending, that is from the cycle its bank is known until it reaches
the wrapper. Within the engine every operation takes the same path, so a later read always sees an
earlier write. Both are checked only once the module's reset leaf has been high for three cycles,
because before the first reset the leaf and the request registers can hold any value.

Clock gating and resets
-----------------------

Each lane has one clock gate (``iue_clock_gate``) in front of all its registers. The gate is open in
the cycle a lane instruction arrives and in the 8 cycles after it, which covers the deepest lane path
(a load writes ``rf`` 7 cycles after the lane issue). The idle counter runs on the ungated clock.

A lane's clock must stop 8 cycles after its last lane instruction. The last edge that reaches the
lane's registers is the one that ends the eighth cycle after the cycle in which that instruction
arrived, and no edge follows until the next lane instruction or lane reset. The gate must never be
closed while an instruction is in the lane. It is also open while the lane reset is asserted, and the
last cycle of the reset counts as the arrival of an instruction. ``scan_en`` drives the test enable of
every gate and opens it regardless of this rule.

The core reset tree has one leaf for the sequencer, the crossbar, the front end, each lane, the run
control, each stream and the interrupt register. Only control and valid registers are reset: the
instruction and request valid bits, the loop depth, the address registers, the commit stage, the lane
control clones, the FMA and load valid pipelines and the sticky bits. Data registers are not reset.

Size and timing
---------------

The plan estimated about 47,000 cells at 4 lanes (80,000 at 8). Synthesis of the frozen RTL at 4 lanes
gives 114,423 cells and 14,379 registers. The table counts the synthesized netlist by unit with
``make unit-cells``, which gives every cell to the unit of the nearest register or macro that it feeds
and counts the cells that feed only the instruction register as the ROM. The logic in front of the
SRAM wrappers' pin registers is the crossbar's store and address select and counts with the crossbar.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - Microprogram ROM and skip table, 18,749 words of 132 bits
     - 35,389
     - 0
   * - Lanes 0 to 3 (``iue_lane`` with ``iue_fma``), 9,010 to 9,523 each
     - 37,326
     - 5,264
   * - Crossbar with the reciprocal unit (``iue_xbar``, ``iue_rcp``)
     - 24,327
     - 1,791
   * - SRAM wrappers, pin registers of the 19 macros
     - 6,445
     - 4,240
   * - Output stream (``iue_stream_out``)
     - 4,198
     - 1,297
   * - Sequencer without its ROM (``iue_seq``)
     - 4,122
     - 911
   * - Control registers and run control (``iue_csr``, ``iue_run_control``)
     - 996
     - 238
   * - Input stream and front end (``iue_stream_in``, ``iue_frontend``)
     - 857
     - 389
   * - Rest of the engine, reset trees and port drivers
     - 763
     - 249
   * - Total
     - 114,423
     - 14,379

The ROM and the crossbar make up most of the difference from the plan. The ROM grew with the program
from 10,451 to 18,749 words, and the crossbar selects 128-bit words between 13 sources and every lane
in both directions. Layout adds the scan flops' larger cells, the clock tree and repair buffers, and
the routed block holds 133,651 cells.

The crossbar grows with ``LANES``: its store side selects one of ``LANES`` lanes for each of the 12 banks,
and its load side one of 13 sources for each lane, both 128 bits wide.

Two paths of the sequencer come within a few picoseconds of the period in the estimate, both through the
ROM. One runs from the instruction register through the address mux and the ROM back into the
instruction register. The other runs from the instruction register through the next address register
values, their zero flags and the ROM's ``ctrl_src`` field into the flag of an empty loop. Both grow with
the number of ROM words, so a shorter microprogram gives them margin. If you need more margin at the
same ROM size, you can register the ROM address in decoded form or move the ``loop_end`` bits into a
table of their own.

Verification
------------

Release 1.0's engine tests ran in Verilator with the SRAM wrappers and the macro models and ended with a
count of passed and failed tests. They are listed below. Engine 2's tests, which ``make engine-tests`` runs
now, are listed in the Engine 2 RTL guide.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``rom-LANES-SCENE-ITERATIONS``
     - The generated program on a window of the model at 4 and 8 lanes, loaded straight into the memories.
       Result code, index, iteration count, both cycle figures and the run length must equal the model's,
       and afterwards every word of all 19 memories must too.
   * - ``random-LANES``
     - 100 random programs each at 4, 8 and 10 lanes, compared in the same way. They keep the model's
       timing rules but issue densely, so writes land in consecutive cycles and reads come at the first
       cycle allowed. They contain nested loops with counts of zero, every memory operation on every memory,
       every transfer and check, and all lane modes. The model runs each program first and must accept it.
   * - ``top-LANES``
     - Random programs in the top at 4 and 8 lanes, with the window through the input stream, the run
       started through the control registers and the output packet compared beat for beat
   * - ``case-8-NAME``
     - Every case in ``tests/cases`` through the top with the generated program, including the workload of
       two windows, and ``CYCLES_MAX`` against the case's figure for the lane count
   * - ``skip-table``
     - The committed skip table equals what its generator writes for the current program
   * - ``bad-model``, ``stream-overlap``
     - Negative runs: a spoilt model memory must be reported, and stream writes during a run must trip the
       port assertions

Each later window of a case is sent after the output packet of the run before it.
