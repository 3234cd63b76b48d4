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

Engine 2
--------

Engine 2 is the engine of the throughput redesign and of the RTL under ``rtl/``. The sections above give
release 1.0's engine, and engine 2 keeps every rule there and adds the state, fields and operations below.
The model runs engine 2 by default and release 1.0's program with ``IUE_ENGINE=1``, and it selects the
wider word and register file with the program.

.. list-table::
   :header-rows: 1

   * - State
     - Size
     - Function
   * - ``rf[l][0:31]``
     - 32 x FP32 per lane
     - Entries 4k to 4k+3 form word register k, as before
   * - ``bcw[0:7]``
     - 8 x FP32
     - Broadcast word buffer at the centre, written by ``LOAD_BCW`` a half (four entries) at a time and read
       by stream FMAs through the broadcast tree
   * - Streamer
     - Counters and a table
     - Issues the micro-operations of a ``STREAM`` word while the fetch is held

The ROM word keeps the field order of the Instruction section and grows to 139 bits.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Change
   * - ``fma_dst``, ``mem_rf``, ``xfer_rf``
     - 5 each
     - Entries 0 to 31
   * - ``fma_a``, ``fma_b``, ``fma_c``
     - 6 each
     - 0 to 31 ``rf`` entry, 32 ``bc``, 33 the immediate, 34 +0.0, 35 +1.0, 36 to 43 ``bcw`` entry (stream
       micro-operations only)
   * - ``mem_sel``
     - 3
     - 5 with ``LOAD_LANES`` is ``LOAD_SPLIT``, 6 with ``STORE_LANES`` is ``STORE_SPLIT``
   * - ``xfer_op``
     - 3
     - 6 ``RCP_LANES``, 7 ``RSQRT_LANES``
   * - ``ctrl_op``
     - 4
     - 13 ``STREAM``
   * - ``pred_ar``
     - 5
     - Bit 4 skews the predicate by lane

Operations
~~~~~~~~~~

``LOAD_SPLIT``: each enabled lane l reads Hessian word ``ar[mem_ar] + mem_offset + l div 4`` and puts value
``l mod 4`` of it into ``rf[l][mem_rf]``. ``STORE_SPLIT`` writes ``rf[l][mem_rf]`` of each enabled lane into
value ``l mod 4`` of that word. The Hessian macros write whole words, so the four lanes of a quad must be
enabled together and the quad must lie below ``LANES``. The model rejects a split store that breaks either
rule.

``RCP_LANES`` and ``RSQRT_LANES``: every lane below ``limit`` copies ``rf[l][xfer_rf]`` at issue t, the unit at
the centre takes lane l's copy at t + l + 3, and ``rcp`` or ``rsqrt`` of it returns into the same entry of
lane l through the lane's load port. Lane modes and the mask do not apply, so a program must hold a harmless
value (1.0) in the lanes below ``limit`` that have nothing to compute. No transfer may issue in cycles t + 1 to
t + ``limit`` - 1, no ``RCP``, ``RSQRT`` or lane reciprocal before t + ``limit`` + 3, and no load may land in a
lane in the cycle of that lane's result. The model rejects each of these.

With bit 4 of ``pred_ar`` set, the lane predicate is ``mask[l][(ar[pred_ar mod 16] + l) mod 16]``, so that
lanes holding consecutive clones of one track test their own clone bits in the track's mask.

``STREAM``: the sequencer copies ``ar[ctrl_ar]`` (H) and ``ar[ctrl_src]`` at issue, holds its fetch and lets
the streamer issue one micro-operation a cycle, then fetches the next ROM word. ``ctrl_value`` bits 1:0
select the kernel (0 Schur update, 1 Schur update with the gradient row, 2 factor update, 3 factor update
with the gradient), bits 6:2 the first column group of a Schur update or the panel of a factor update, to
which a factor update adds ``ar[ctrl_src]``, and bit 7 makes a factor update the panel's own rows, with the
columns of M in the four words at ``imm``. A Schur update reads the rows of U from ``ar[ctrl_src]``. The
``STREAM`` word carries no other operation and no ``loop_end``, and it must not issue within two words
after a ``NAN_CHECK``. A stream ignores ``lane_mode``, ``limit`` and ``mask`` and changes none of them.

A micro-operation has the FMA fields of a ROM word and an FMA lane mask, and one memory operation with a
lane mask and a word address for each lane: ``LOAD_LANES`` and ``STORE_LANES`` at the streamer's addresses,
``LOAD_SPLIT`` with one word for the four lanes of a quad, and ``LOAD_BCW``, which reads one Hessian word
into half h of ``bcw``. The schedule of the micro-operations, their address patterns and their table are
given in Model cycle counts of the complete microprogram, section Streamer of engine 2, and the model's
expansion is the reference for them.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Writer, issued at t
     - Seen by an FMA at
   * - ``LOAD_SPLIT`` into ``rf``
     - t + 8
   * - ``RCP_LANES``, ``RSQRT_LANES`` into ``rf``
     - t + ``limit`` + 11 in every lane taking part (lane l lands at t + l + 12)
   * - ``LOAD_BCW`` into ``bcw``
     - t + 10, as ``LOAD_BC``

``STORE_SPLIT`` reads its entry at t + 2, as the other stores. A ``bcw`` operand is seen through the
broadcast tree as it stood at t - 2, as ``bc``, and an FMA names at most one of ``bc`` and the ``bcw``
entries. The first ROM word after a stream issues one cycle after its last micro-operation, and a stream
starts only once every write in flight has landed.
