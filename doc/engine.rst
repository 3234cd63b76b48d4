Engine
======

The engine is a row of ``LANES`` FP32 fused multiply-add lanes driven by one sequencer. Every cycle the
sequencer issues one micro-instruction to all lanes at once. The micro-instructions come from a
microprogram ROM that is generated, together with the reference model, from the description of the
algorithm. The schedule is static: the sequencer has no interlocks, and the generator places every
instruction so that its operands are ready. The model executes the same ROM words cycle by cycle, so the
results and the cycle count of the RTL and the model are equal bit for bit.

Every result element is computed by one lane, in the order the generator fixes for that element, and no
sum is split across lanes. Only the assignment of elements to lanes depends on ``LANES``, so the results
do not.

State
-----

.. list-table::
   :header-rows: 1

   * - State
     - Size
     - Function
   * - ``rf[l][0:15]``
     - 16 x FP32 per lane
     - Lane register file. Entries 4k to 4k+3 form word register k, which loads and stores whole memory words.
   * - ``mask[l]``
     - 16 bits per lane
     - Clone mask of the track that lane l works on
   * - ``sticky[l]``
     - 1 bit per lane
     - Set when an enabled FMA of lane l gives a NaN or an infinity
   * - ``bc``
     - FP32
     - Broadcast source register at the centre of the lane row, feeding a registered tree to every lane
   * - ``ar[0:15]``
     - 16 x 13 bits
     - Address registers, also used as loop counts, lane numbers and clone numbers
   * - ``limit``
     - 4 bits
     - Lanes below ``limit`` are enabled in the LIMIT modes
   * - loop stack
     - 4 levels
     - Start address, end address and remaining count of each active loop

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - ``mem`` code
     - Word
     - Address
   * - Hessian banks 0 to 11
     - 0
     - 4 x FP32
     - Word index w (0 to 3071): bank w mod 12, row w div 12
   * - Track table
     - 1
     - 4 x FP32
     - Row 0 to 255, track t in rows 4t to 4t+3
   * - Bearings 0 to 3
     - 2
     - 2 x FP32
     - Observation index n (0 to 1023): bank n mod 4, row n div 4
   * - Poses
     - 3
     - 2 x FP32
     - Row 0 to 127: clone k current estimate in rows 4k to 4k+3, prior mean in rows 64 + 4k to 64 + 4k + 3
   * - Gradient and step
     - 4
     - 1 x FP32
     - Prior error and then pivot reciprocals in rows 0 to 95, prior gradient and then step in rows 96 to 191, scratch in rows 192 to 255

Hessian word index 0 to 1223 holds the working triangle (rows 0 to 101 of every bank), 1224 to 1535 the
scratch rows 102 to 127, 1536 to 2759 the prior triangle (rows 128 to 229), and 2760 to 3071 the free
rows 230 to 255. Consecutive word indices lie in different banks, so the lanes of one Hessian access,
which use indices ``ar + l``, never meet in a bank.

Instruction
-----------

Each ROM word holds the fields below, packed from bit 0 upwards in the order given, 132 bits in all. The
ROM address is 15 bits wide. The generator writes the ROM module and a C table from the same description.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``fma_en``
     - 1
     - Issue an FMA in the enabled lanes
   * - ``fma_dst``
     - 4
     - Destination entry of ``rf``
   * - ``fma_a``, ``fma_b``, ``fma_c``
     - 5 each
     - Operand: 0 to 15 ``rf`` entry, 16 ``bc`` as seen by the lane, 17 the immediate, 18 +0.0, 19 +1.0
   * - ``fma_neg_product``, ``fma_neg_addend``
     - 1 each
     - Negate a x b, negate c
   * - ``lane_mode``
     - 2
     - Lane enable for the FMA and the lane memory operations: 0 all, 1 predicate, 2 below ``limit``, 3 both
   * - ``mem_op``
     - 3
     - 0 none, 1 ``LOAD_LANES``, 2 ``STORE_LANES``, 3 ``LOAD_ONE``, 4 ``STORE_ONE``, 5 ``LOAD_ALL``, 6 ``LOAD_BC``
   * - ``mem_sel``
     - 3
     - Memory code from the table above
   * - ``mem_ar``
     - 4
     - Address register that gives the address (word index, row or observation index)
   * - ``mem_offset``
     - 13
     - Added to the address register
   * - ``mem_rf``
     - 4
     - First ``rf`` entry, aligned to the word size (4, 2 or 1 values)
   * - ``mem_lane_ar``
     - 4
     - Address register that gives the lane for ``LOAD_ONE`` and ``STORE_ONE``
   * - ``mem_entry``
     - 2
     - Value of the word taken by ``LOAD_BC``
   * - ``xfer_op``
     - 3
     - 0 none, 1 ``BC_LANE``, 2 ``BC_IMM``, 3 ``RCP``, 4 ``RSQRT``, 5 ``MASK_LOAD``
   * - ``xfer_lane_ar``
     - 4
     - Address register that gives the lane for ``BC_LANE``
   * - ``xfer_rf``
     - 4
     - ``rf`` entry for ``BC_LANE`` and ``MASK_LOAD``
   * - ``ctrl_op``
     - 4
     - 0 none, 1 ``AR_SET``, 2 ``AR_ADD``, 3 ``AR_COPY_ADD``, 4 ``LIMIT_SET``, 5 ``LOOP``, 6 ``PIVOT_CHECK``,
       7 ``FEATURE_PIVOT_CHECK``, 8 ``NAN_CHECK``, 9 ``ITER_BEGIN``, 10 ``ITER_END``, 11 ``END``,
       12 ``AR_ADD_REG``
   * - ``ctrl_ar``
     - 4
     - Address register written or tested
   * - ``ctrl_src``
     - 4
     - Second address register (``AR_COPY_ADD``, ``AR_ADD_REG``, ``LIMIT_SET``, ``LOOP`` count source)
   * - ``ctrl_value``
     - 13
     - Signed constant of ``AR_SET``, ``AR_ADD``, ``AR_COPY_ADD``, ``AR_ADD_REG`` and ``LOOP``; phase number
       of ``NAN_CHECK``
   * - ``loop_count_mode``
     - 2
     - ``LOOP`` count: 0 ``ctrl_value``, 1 ``ar[ctrl_src]``, 2 the ``ITERATIONS`` register
   * - ``loop_end``
     - 1
     - This instruction is the last of the innermost active loop's body
   * - ``pred_ar``
     - 4
     - Address register whose low four bits select the clone bit of ``mask[l]`` that is the lane predicate
   * - ``imm``
     - 32
     - FP32 immediate for ``fma_a``/``b``/``c`` and ``BC_IMM``

Semantics
---------

``FMA``: ``rf[l][fma_dst] = fma(A, B, C)`` in each enabled lane, with one rounding, as the arithmetic
section defines. A NaN or infinite result sets ``sticky[l]``.

``LOAD_LANES``: each enabled lane l reads Hessian word ``ar[mem_ar] + mem_offset + l`` into
``rf[l][mem_rf:mem_rf+3]``. ``STORE_LANES`` writes ``rf[l][mem_rf:mem_rf+3]`` of each enabled lane to that
word. ``mem_sel`` must be 0.

``LOAD_ONE``: lane ``ar[mem_lane_ar]`` reads one word of memory ``mem_sel`` at ``ar[mem_ar] + mem_offset``
into its ``rf`` from ``mem_rf``. ``STORE_ONE`` writes that lane's ``rf`` word to the memory.
``LOAD_ALL`` reads one word into the same entries of every lane. ``LOAD_BC`` reads one word and puts value
``mem_entry`` into ``bc``. Lane enables do not apply to these four.

``BC_LANE``: ``bc = rf[ar[xfer_lane_ar]][xfer_rf]``. ``BC_IMM``: ``bc = imm``. ``RCP`` and ``RSQRT``:
``bc = rcp(bc)`` or ``rsqrt(bc)``, reading ``bc`` at issue. ``MASK_LOAD``: each lane takes bits 15:0 of
``rf[l][xfer_rf]`` into ``mask[l]``.

The lane predicate is ``mask[l][ar[pred_ar] mod 16]``.

``AR_SET``: ``ar[ctrl_ar] = ctrl_value``. ``AR_ADD``: ``ar[ctrl_ar] += ctrl_value``. ``AR_COPY_ADD``:
``ar[ctrl_ar] = ar[ctrl_src] + ctrl_value``. ``AR_ADD_REG``: ``ar[ctrl_ar] += ar[ctrl_src] + ctrl_value``,
which walks the packed triangle, whose column starts grow by a step that itself shrinks. ``LIMIT_SET``: ``limit = ar[ctrl_src]`` clipped to
``LANES``. Address arithmetic is modulo 2^13. All take effect for the next instruction.

``LOOP``: pushes a loop whose body starts at the next instruction and ends at the first instruction
flagged ``loop_end`` at this depth. A count of zero skips the body. Branching back costs no cycle.

``PIVOT_CHECK`` and ``FEATURE_PIVOT_CHECK``: the run fails with result code 1 or 2 when ``bc``, read at
issue, is not greater than zero or is a NaN. The column or track reported is ``ar[ctrl_ar]``.
``NAN_CHECK``: the run fails with code 3 when any ``sticky`` bit is set, and the phase reported is
``ctrl_value``; the sticky bits are then cleared. A sticky bit is set when its FMA result lands, so a
``NAN_CHECK`` must issue after the last FMA of its phase has landed, and the model rejects one that issues
while an FMA is in flight.

``ITER_BEGIN`` and ``ITER_END`` frame an iteration for the cycle counters. The iteration's count is the
issue cycle of ``ITER_END`` minus that of ``ITER_BEGIN``. ``END`` ends the run. A
failing check ends the run at once and no later instruction is issued.

Timing
------

An instruction issues in cycle t, the cycle in which it stands in the sequencer's instruction register.
The first table gives the cycle at which each write lands, as the first issue cycle at which a later
instruction sees the result. The RTL pads its pipelines so that every result lands exactly at that cycle,
and ``rf``, ``bc`` and ``mask`` change only when a write lands.

A reader sees the latest write that has landed by its read cycle, which the second table gives. A write
that lands in the read cycle itself is seen, and a write still in flight is not. You can therefore read an
entry for its old value while its next write is in flight, and a store or transfer may read an entry that
an FMA or a load of the same instruction writes. The model rejects a program that lands two writes on one
``rf`` entry or on ``bc`` in one cycle, because the RTL would keep only one of them.

.. list-table::
   :header-rows: 1

   * - Writer
     - Seen by an FMA at
     - Seen by ``RCP``, ``RSQRT``, checks and ``BC_LANE`` at
   * - ``FMA`` into ``rf``
     - t + 6
     - t + 6
   * - ``LOAD_LANES``, ``LOAD_ONE``, ``LOAD_ALL`` into ``rf``
     - t + 8
     - t + 8
   * - ``BC_LANE``
     - t + 6
     - t + 4
   * - ``BC_IMM``
     - t + 3
     - t + 1
   * - ``LOAD_BC``
     - t + 10
     - t + 8
   * - ``RCP``, ``RSQRT``
     - t + 3 + ``RCP_LATENCY``
     - t + 1 + ``RCP_LATENCY``
   * - ``MASK_LOAD``
     - predicate at t + 1
     -
   * - ``STORE_LANES``, ``STORE_ONE``
     - a load issued at t + 1 reads the stored word
     -

.. list-table::
   :header-rows: 1

   * - Reader, issued at t
     - Reads
     - Read cycle
     - Where the RTL reads
   * - ``FMA`` operand 0 to 15
     - ``rf``
     - t
     - Operand registers, loaded at the end of t + 1
   * - ``BC_LANE``, ``MASK_LOAD``
     - ``rf``
     - t
     - Lane transfer register or ``mask``, loaded at the end of t + 1
   * - ``STORE_LANES``, ``STORE_ONE``
     - ``rf`` word
     - t + 2
     - Word read in t + 3, after two stages of the entry number
   * - ``FMA`` operand 16
     - ``bc`` through the broadcast tree
     - t, seeing ``bc`` as it stood at t - 2
     - Third broadcast stage in t + 1
   * - ``RCP``, ``RSQRT``, ``PIVOT_CHECK``, ``FEATURE_PIVOT_CHECK``
     - ``bc``
     - t
     - Reciprocal unit input and pivot test in t
   * - Lane predicate
     - ``mask``
     - t
     - Lane enable in t + 1

Each read cycle is given in the issue cycles of the first table: an ``rf`` write that lands at L is
seen by an FMA issued at L or later and by a store issued at L - 2 or later, and a ``bc`` write that
reaches the centre at L (last column) is seen by an FMA issued at L + 2 or later.

Every memory operation reaches its macro the same number of cycles after issue, so two operations
issued in different cycles never meet at a macro. FMA latency is ``FMA_LATENCY`` = 4 cycles from the
operand register to the result register. The operand register is loaded at the end of cycle t + 1, and
the result is written into ``rf`` one cycle after it reaches the result register, at the end of t + 6.
