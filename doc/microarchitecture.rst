Microarchitecture
=================

The engine under ``rtl/`` is engine 2. It executes the 139-bit microprogram words and the stream
micro-operations of the Engine specification in the order and at the cycles that the specification
fixes, so the RTL and the model agree bit for bit and cycle for cycle. This page shows how the pipelines
are built to land every result at its stated cycle, and how the operands reach the lanes across the SRAM
field. The page Engine 2 RTL gives the detail of the lane reciprocal, the streamer's port, the address
spreads, the engine tests and the trial synthesis. Release 1.0's engine is described in the documents of
that release (commit ``3c85680``).

Modules
-------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_engine``
     - ``iue_engine``
     - The engine, below the top ``iue`` beside the control registers, run control, streams and reset
       trees. Its types and codes are in the package ``iue_engine_pkg``.
   * - ``u_engine.u_seq``
     - ``iue_seq``
     - Fetch, instruction register, address registers, loop stack, lane limit, pivot checks, commit stage,
       iteration cycle counters, fetch hold during a stream, lane control clones and lane stream enables
   * - ``u_engine.u_seq.u_rom``
     - ``iue_ucode_rom``
     - Microprogram ROM with one program for each lane count from 4 to 10 (3,905 words at 4 lanes)
   * - ``u_engine.u_seq.u_skip``
     - ``iue_ucode_skip``
     - Address after the end of each loop, for loops with a count of zero
   * - ``u_engine.u_streamer``
     - ``iue_streamer``
     - Micro-operations of a ``STREAM`` word, one a cycle (record Streamer of engine 2 in RTL)
   * - ``u_engine.u_streamer.u_table``
     - ``iue_stream_table``
     - Start, register roles and template of the gradient part of each stream
   * - ``u_engine.g_lane[l].u_lane``
     - ``iue_lane``
     - 32-entry register file, mask, sticky bit, operand registers, ``iue_fma``, load and store pipelines,
       reciprocal copy, clock gate (``iue_clock_gate``)
   * - ``u_engine.u_xbar``
     - ``iue_xbar``
     - Bank splits (``iue_bank_split``) and bank requests, store and load selects, ``bc`` and ``bcw``,
       broadcast tree, lane reciprocal walk and return tree
   * - ``u_engine.u_xbar.u_rcp``
     - ``iue_rcp``, ``iue_rcp_table``
     - Reciprocal and reciprocal square root, shared by ``RCP``, ``RSQRT`` and the lane reciprocals
   * - ``u_engine.u_frontend``
     - ``iue_frontend``
     - Track, bearing, pose and gradient requests and their read word
   * - ``u_core_reset``, ``u_lite_reset``
     - ``iue_reset_tree``
     - Reset trees of ``clk`` and ``lite_clk``
   * - ``u_hbank[b].u_sram``, ``u_track``, ``u_bearing_0`` to ``u_bearing_3``, ``u_pose``, ``u_gradient``
     - ``iue_sram_*``
     - The 19 SRAM wrappers, in the top

The ROM, the skip table and the stream table are generated from the model's program and streamer.
``make rom`` rewrites the ROM and the skip table and ``make stream-table`` the stream table, and each
fails when the committed file was out of date.

Issue
-----

The sequencer fetches one ROM word a cycle into its instruction register. The cycle in which a word
sits in the instruction register is its issue cycle t. The address registers, the limit, ``bc``, ``bcw``
and the checks live in the sequencer and the crossbar at the centre and act in cycle t.

The lanes act one cycle later. The sequencer decodes the lane fields of the instruction (operand codes,
lane mode, predicate bit index and skew, limit, memory and transfer fields) and registers them at the end
of t in one clone for each pair of lanes. Each lane therefore reads its register file, mask and ``bc``
view in cycle t+1. Every lane path below is counted from that cycle, so the one-cycle shift cancels out
in all results.

A stream micro-operation issues in the cycle in which the streamer presents it and takes the same
registers from there on. It carries an FMA lane mask and a memory lane mask in place of the lane mode,
limit and predicate. The sequencer registers each lane's two enable bits beside the clones, and a lane
uses them whenever the clone marks a stream.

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
   * - ``LOAD_LANES``, ``LOAD_SPLIT``, ``LOAD_ONE``, ``LOAD_ALL``
     - Request (t), bank and row (t+1), bank request (t+2), request at the wrapper (t+3), wrapper
       registers (t+4), macro access (t+5), read data register (t+6), the lane's load word register in the
       crossbar (t+7), ``rf`` (t+8)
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
   * - ``LOAD_BCW``
     - As ``LOAD_BC`` up to the read data register (t+6), then the whole word into one half of ``bcw``
       (t+7)
     - t+10, through the ``bcw`` select
   * - ``RCP``, ``RSQRT``
     - ``iue_rcp`` takes ``bc`` in cycle t, its result register is loaded at the end of t+5 with
       ``RCP_LATENCY`` = 6, and ``bc`` at t+6
     - t+9, and ``RCP`` and checks at t+7
   * - ``RCP_LANES``, ``RSQRT_LANES``
     - Copy in every lane (t+1), then lane l one cycle after lane l-1 through the unit and the return
       tree, ``rf`` of lane l (t+l+12)
     - t+l+12 in lane l
   * - ``MASK_LOAD``
     - ``mask`` (t+1)
     - predicate at t+1
   * - ``STORE_LANES``, ``STORE_SPLIT``, ``STORE_ONE``
     - Entry number stages (t+1, t+2), word read from ``rf`` into the store register (t+3), wrapper
       registers (t+4), macro write (t+5)
     - a load issued at t+1 reaches the macro one cycle later

Stores read the register file two cycles after the lane issue, and the model takes t+2 as the read
cycle of a store, so a store sees every write that has landed by then and none that is still in flight.
The lane carries the entry number to the read instead of a 128-bit word.

Every memory operation reaches its wrapper in cycle t+4, so two operations never meet at a macro.
``LOAD_BCW`` and the split accesses are Hessian accesses and never reach the front end.

A value loaded from the track, bearing, pose or gradient memory reaches the lanes by the same load word
register. Narrow words are replicated over the four values of the 128-bit word, so register entry e
always takes value e mod 4 and the lane needs no alignment.

The ``rf`` entry of an ``FMA`` and of a load can be written in the same cycle when the entries differ.
The model rejects two writes that land on one entry in one cycle, and the lane then gives the FMA
priority. A lane reciprocal result shares the load port (Engine 2 RTL, section Lanes).

Hessian addresses
-----------------

The sequencer sends each Hessian access as a spread and two bases (``address`` and ``address_quad``).
A ROM word's lane access uses the lanes spread (word ``ar + offset + l``), and a split access the split
spread (word ``ar + offset + l div 4``). The streams use the other spreads that Engine 2 RTL,
section Streams, lists. The crossbar splits both bases into bank and row with two ``iue_bank_split``
instances. Lane l adds a constant of the spread to the base of its quad, so bank b serves lane l when
that base lies in bank (b - offset) mod 12, and it takes the base's next row when the offset carries past
bank 11. Each test is therefore one bit of a decoded bank, and each bank's row is one of four candidates.

The split multiplies the index over four by 683 and shifts by 11, which gives the exact quotient by three
for every index below 8192. The bank is four times the remainder of that division plus the low two bits
of the index.

Broadcast tree
--------------

``bc`` sits at the centre of the lane row next to ``iue_rcp`` and ``bcw``. Three register stages carry
it to the lanes, so an FMA reads the value that the tree's input held two issue cycles earlier, as the
specification requires. The input is ``bc`` unless a stream names a ``bcw`` entry. The streamer names the
entry two cycles ahead of its FMA, from its output register, so the select stands in front of stage 1.
The stages are cloned as follows to bound the load on each register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers of 32 bits
     - Loads of each bit
   * - ``bc``
     - 1
     - The ``bcw`` select in front of the 2 stage 1 clones, the reciprocal unit's input select, the pivot
       check
   * - 1
     - 2 (west and east half)
     - Up to 2 stage 2 clones
   * - 2
     - ceil(``LANES`` / 4)
     - Up to 2 stage 3 clones
   * - 3
     - ceil(``LANES`` / 2), one for each pair of lanes
     - 2 lanes, 3 operand selects each (6 loads)

The lane control fields take the same path as stage 3, one register for each pair of lanes. The return
tree of the lane reciprocal has the same three stages in the other direction, and its last stage holds
the lane of its pair and the entry decoded.

Pivot path
----------

A diagonal read with ``LOAD_BC`` and an ``RSQRT`` in the first cycle that sees it take the path below.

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

From the SRAM read to the reciprocal square root at every lane this is 12 cycles, against the
specification's limit of 24. ``make check-pivot`` runs this sequence on the RTL and compares it with the
engine timing. A diagonal that comes by ``LOAD_LANES`` and ``BC_LANE`` takes 16 cycles. A pivot that
goes through ``RSQRT_LANES`` reaches each lane's register file by the lane reciprocal's path instead.

Sequencer
---------

The program counter addresses the ROM, and the word goes into the instruction register. A loop pushes its
start address and count when it issues. The fetch stage handles the end of a loop body in the cycle it
fetches the word with ``loop_end``, using the loop stack as it will be once the instruction in issue has
acted, so branching back costs no cycle. Each stack level keeps a flag that its remaining count is above
one, so the fetch decision needs no compare.

A loop whose count is zero skips its body without a lost cycle. The ROM holds no end address, so the
skip table gives the address after the matching end for each loop address. Whether the count is zero is
found at fetch from the address registers as they will be at issue, and registered with the word. When
a loop with a count of zero issues, the sequencer fetches from the skip address in the same cycle instead
of the program counter.

A ``STREAM`` word hands the streamer ``ar[ctrl_ar]``, ``ar[ctrl_src]``, ``ctrl_value`` and ``imm`` in its
issue cycle and holds the fetch until the last micro-operation, so that the next ROM word issues right
after it (Engine 2 RTL, section Streams).

Address registers, the limit, the loop stack and the commit stage are cleared when a run starts, the
limit to ``LANES``. A start also stops the streamer. The masks and sticky bits in the lanes are cleared
one cycle later by the clones. Register files, ``bc``, ``bcw`` and the memories keep their contents.

Checks and the end of a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``PIVOT_CHECK`` and ``FEATURE_PIVOT_CHECK`` test ``bc`` in the issue cycle. ``NAN_CHECK`` needs the
sticky bits of every lane, which the lanes read in t+1 and the sequencer collects in t+2. All control
effects therefore pass a commit stage two cycles behind issue: iteration begin and end, ``END`` and the
outcome of every check. The cycle counter is sampled at commit, so the iteration lengths equal the
model's issue-cycle differences.

A failing pivot check or ``END`` stops the fetch at once. A failing ``NAN_CHECK`` is known two cycles
late, and the two instructions behind it have already issued. Their register-file and memory writes do
take place, but a failed run returns its status only, and the next run needs a new window, so you never
see them. The model rejects a ``STREAM`` word among those two. The end of a run stops the streamer.
``engine_done`` rises three cycles after ``END`` or the failing check issues, which makes the engine's
run four cycles longer than the model's cycle count.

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
     - Request register, wrapper, read data register, then the load word register of lane 0. The stream
       reads its data 5 cycles after its request (``READ_LATENCY`` of ``iue_stream_out``).
   * - Engine
     - As in the timing table, at the wrapper in cycle t+4

Two assertions in ``iue_xbar`` and two in ``iue_frontend`` guard the sharing. ``single_port`` fails when
an engine request and a stream request reach one macro in the same cycle. ``read_while_write_pending``
fails when a word is read while a write to it from the other issuer is pending, that is from the cycle
its bank is known until it reaches the wrapper. Within the engine every operation takes the same path, so
a later read always sees an earlier write. A third assertion in ``iue_xbar``, ``unit_shared``, fails when
an ``RCP`` or ``RSQRT`` meets a lane reciprocal at the unit's input. All three are checked only once the
module's reset leaf has been high for three cycles, because before the first reset the leaf and the
request registers can hold any value.

Clock gating and resets
-----------------------

Each lane has one clock gate (``iue_clock_gate``) in front of all its registers. The gate is open in
the cycle a lane instruction arrives and in the 8 cycles after it, which covers the deepest lane path
(a load writes ``rf`` 7 cycles after the lane issue). Every ROM word with an FMA, a memory operation,
``BC_LANE``, ``MASK_LOAD``, ``NAN_CHECK`` or a lane reciprocal counts as an arrival in every lane, and so
does a micro-operation with an FMA or a memory operation, and the start of a run. The idle counter runs
on the ungated clock.

A lane's clock must stop 8 cycles after its last lane instruction. The last edge that reaches the
lane's registers is the one that ends the eighth cycle after the cycle in which that instruction
arrived, and no edge follows until the next lane instruction or lane reset. The gate must never be
closed while an instruction is in the lane. It is also open while the lane reset is asserted, and the
last cycle of the reset counts as the arrival of an instruction. ``scan_en`` drives the test enable of
every gate and opens it regardless of this rule.

A lane reciprocal writes lane l up to ``LANES`` + 11 cycles after its issue. The lane's turn in the walk
counts as an arrival, and a return flag from the crossbar holds the gate open while the lane's result is
in the unit's output register or the first two return stages (row E12 in the design review, section
Review of engine 2). Engine 2 RTL, section Lanes, gives the cycles.

The core reset tree has one leaf for the sequencer, the crossbar, the front end, each lane, the run
control, each stream and the interrupt register. The ``lite_clk`` tree has one leaf for the control
registers and one for each stream's control side. Only control and valid registers are reset.

.. list-table::
   :header-rows: 1

   * - Leaf
     - Registers that are reset
   * - Sequencer
     - Program counter, run and fetch state, instruction valid bit, loop depth, address registers and
       their flags, limit, stream hold, request valid bit, commit stage, lane control clones, lane stream
       enables, result registers. The streamer's active bit, window fill, set-up and gradient flags and
       its micro-operation valid bits.
   * - Crossbar
     - Split and bank requests, stream requests, read select pipelines, ``LOAD_BC`` and ``LOAD_BCW``
       landing pipeline, ``BC_LANE`` pipeline, the reciprocal unit's valid and tag pipeline, the lane
       reciprocal's lane counter, input pipeline, return valid bits and return flags
   * - Front end
     - Engine and stream requests, read select pipeline
   * - Each lane
     - Idle counter, operand valid bit, FMA valid pipeline, load valid pipeline, memory enable, sticky bit
       and NaN report

Data registers are not reset, among them the register files, ``bc``, ``bcw``, the masks, the operand
registers and the streamer's descriptor and addresses.

Size and timing
---------------

The record Engine 2, first layout, gives the figures below for the RTL at 4 lanes in the frozen outline
with the layout settings of release 1.0. The RTL under ``rtl/`` has not changed since that layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine 2
   * - Synthesized cells
     - 108,088
   * - Placed and routed cells
     - 133,290
   * - Cell area
     - 18,157.7 um2
   * - Setup WNS at SS after routing
     - +16.1 ps
   * - Hold WNS at SS and FF
     - +22.6 and +6.9 ps
   * - Utilization at the floorplan
     - 62.69%

The 32-entry register files, the streamer and the return tree add registers, while the ROM is much
smaller than release 1.0's, so the cell count stays close to release 1.0's and the cell area grows. The
record Engine 2, first sign-off run, gives the checks that passed on this layout before that run was
stopped without a verdict.

``make unit-cells`` splits the synthesized netlist by instance name. On the netlist of the clean build of
commit ``3ce6632`` (the second sign-off run of engine 2), which reads 107,094 standard cells and the 19
macros, it gives:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - Crossbar and reciprocal unit
     - 25,650
     - 2,388
   * - Lanes 0 to 3
     - 12,162 to 12,808 each, 49,913 together
     - 1,861 to 1,893 each
   * - Microprogram ROM and skip table
     - 11,001
     - 0
   * - SRAM wrappers
     - 6,445
     - 4,240
   * - Sequencer
     - 4,234
     - 955
   * - Output stream
     - 3,726
     - 1,297
   * - Streamer and its table
     - 3,509
     - 468
   * - Control registers and run control
     - 976
     - 238
   * - Input stream
     - 853
     - 389
   * - Observation front end
     - 695
     - 231
   * - Reset trees, port drivers and the rest of the top
     - 92
     - 18

The crossbar grows with ``LANES``. Its store side selects among ``LANES`` lanes for each of the 12 banks,
and its load side one of 13 sources for each lane, both 128 bits wide.

Two paths of the sequencer run through the ROM. One runs from the instruction register through the
address mux and the ROM back into the instruction register. The other runs from the instruction register
through the next address register values, their zero flags and the ROM's ``ctrl_src`` field into the
flag of an empty loop. Both grow with the number of ROM words. Engine 2 RTL, section Trial synthesis,
gives their slack with that of the new logic. If you need more margin at the same ROM size, you can
register the ROM address in decoded form or move the ``loop_end`` bits into a table of their own.

Verification
------------

``make engine-tests`` runs the engine tests that Engine 2 RTL, section Verification, lists. They compare
every micro-operation, the result, the cycle counts and every memory word with the model, and they
expect ``engine_done`` four cycles after the end of the model's run. ``make check-pivot`` measures the
pivot path on the RTL.
