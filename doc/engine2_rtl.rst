Engine 2 RTL
============

The RTL of engine 2 lies in ``rtl/engine2`` beside the released engine. It executes the 139-bit words of
the model's engine 2 cycle for cycle and bit for bit, with the 32-entry lane register file, the skewed
predicate, the lane reciprocals, the split accesses and the ``STREAM`` word. The engine under ``rtl/`` is
unchanged, and the flow still lays out that one. Engine 2 reuses the FMA, the reciprocal unit and its
table, the bank split, the clock gate, the front end and the SRAM wrappers from ``rtl/``.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``iue2_engine``
     - Sequencer, lanes, crossbar and front end, and the streamer or the port that stands in for it
   * - ``iue2_engine_pkg``
     - The 139-bit word, operand and operation codes, lane control, memory request, stream port types
   * - ``iue2_seq``
     - Fetch, issue, hold of the fetch during a stream, micro-operation issue, lane reciprocal walk
   * - ``iue2_lane``
     - 32-entry register file, operand selects, skewed predicate, split loads and stores
   * - ``iue2_xbar``
     - Bank mapping by spread, broadcast register, ``bcw`` and its select, reciprocal unit for both uses
   * - ``iue2_ucode_rom``, ``iue2_ucode_skip``
     - Generated with ``IUE_ENGINE=2`` by the ROM writer and the skip generator
   * - ``iue2_stream_stub``
     - Ends every stream after one empty micro-operation and flags the ``STREAM`` word, until the streamer
       is added

You regenerate the ROM and the skip table with ``make engine2-rom``, which fails when the committed files
were out of date.

Lanes
-----

Operand codes 0 to 31 read the register file, 32 ``bc``, 33 the immediate, 34 +0.0, 35 +1.0 and 36 to 43
``bcw``. Both broadcast codes read the lane's end of the broadcast tree, because the centre decides what
goes down the tree.

The skewed predicate tests bit ``(ar[pred_ar] + l) mod 16`` of the mask. Lane l reads it from a copy of
its mask rotated by l, which is wiring, so the lane has no adder.

A split load writes value ``l mod 4`` of its word into one entry. A split store sends that entry in place
``l mod 4`` of an otherwise zero word, and the crossbar joins the four lanes of a quad into one bank
write.

A lane reciprocal walks down the lanes one a cycle. For an issue in cycle t the table gives where lane l
is.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Lane l
   * - t + l + 1
     - Reads its entry into the transfer register, which counts as an arrival for the clock gate
   * - t + l + 2
     - The centre collects the value
   * - t + l + 3
     - The reciprocal unit takes it, tagged with the lane and entry
   * - t + l + 8
     - The unit's result register is loaded at the end of the cycle
   * - t + l + 9
     - The lane writes the result into its entry, which the model gives as the landing cycle

Streams
-------

The ``STREAM`` word issues like any word and hands the streamer its descriptor. From that cycle the
sequencer holds its fetch, and it fetches the next word in the cycle of the last micro-operation, so that
the word issues right after it. The hold comes from registers alone, and the instruction register has no
hold of its own, so the paths through the ROM keep the shape they have in the released engine. A
micro-operation issues in the cycle in which the streamer presents it and takes the same issue path as a
ROM word from there on. The streamer must present one in every cycle from the one after the ``STREAM``
word, as the model issues them, because a cycle without one still counts. A core reset, a new start and the end of a run clear the hold and stop the
streamer.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``stream_start``
     - out
     - ``start`` in the issue cycle of a ``STREAM`` word, with ``ctrl_value``, ``ar[ctrl_ar]``,
       ``ar[ctrl_src]`` and the immediate
   * - ``stream_stop``
     - out
     - The run ends or restarts, and the streamer must drop what it holds
   * - ``stream_micro.valid``, ``.last``
     - in
     - A micro-operation issues in this cycle, and the last one releases the fetch
   * - ``.fma_en`` to ``.fma_neg_addend``
     - in
     - FMA fields with the 6-bit operand codes of the 139-bit word
   * - ``.fma_lanes``, ``.mem_lanes``
     - in
     - One bit a lane, which replace the lane mode, the limit and the masks
   * - ``.mem_op``, ``.mem_rf``, ``.half``
     - in
     - ``LOAD_LANES``, ``STORE_LANES``, ``LOAD_BCW`` (7) or ``LOAD_SPLIT`` (8), the entry, the ``bcw`` half
   * - ``.spread``, ``.address``, ``.address_quad``
     - in
     - Word addresses of the lanes, as in the spread table below, or the word of ``LOAD_BCW``
   * - ``.bcw_ahead_valid``, ``.bcw_ahead``
     - in
     - The ``bcw`` entry that the FMA issued two cycles later reads

The ``bcw`` select enters the broadcast tree in front of stage 1, straight from the streamer's register,
because an FMA sees the tree's input of two cycles earlier. Micro-operations 0 and 1 of a stream
therefore cannot read ``bcw``, and the model's streams first read it at micro-operation 10.

The model gives every lane its own word address. The port takes the address patterns of row E6 in the
design review (section Review of engine 2) as a spread and two bases, so the crossbar needs one more bank
split and no address a lane.

.. list-table::
   :header-rows: 1

   * - Spread
     - Word of lane l, with q = l div 4 and j = l mod 4
     - Used by
   * - 0, lanes
     - ``address + l``
     - ``LOAD_LANES``, ``STORE_LANES`` of ROM words
   * - 1, split
     - ``address + q``
     - ``LOAD_SPLIT``, ``STORE_SPLIT`` of ROM words
   * - 2, quads
     - base of quad q, plus j
     - Block loads and stores, gradient words and Schur term loads of streams
   * - 3, quad split
     - base of quad q
     - ``LOAD_SPLIT`` of streams
   * - 4, quad stride
     - base of quad q, plus 4 j
     - Term loads of the factor's gradient part

Quad 0 takes ``address`` and quad 1 ``address_quad``. Lanes 8 and 9 have no base in the quad spreads,
which is what the streams need, because they leave those lanes idle.

Rules beyond the model
----------------------

Two rules of the model cannot be built as written, so the RTL needs programs to keep two more.

* An ``RCP`` or ``RSQRT`` must issue at least ``LANES`` + 3 cycles after a lane reciprocal. The model
  allows one from ``LANES`` cycles on, but the last lane enters the unit ``LANES`` + 2 cycles after the
  issue, and the unit takes one operand a cycle. The assertion ``unit_shared`` in ``iue2_xbar`` fails
  on such a program.
* No write may land on the entry of a lane reciprocal between its issue and ``LANES`` - 1 cycles later.
  The model reads every lane at issue, so lane l sees only the writes already in flight that land by
  t + l. The RTL reads lane l in cycle t + l + 1 and also sees a write issued after t. The two differ
  from 8 lanes on, where an FMA issued at t + 1 lands at t + 7.

The engine-2 programs at 4 to 10 lanes keep both rules. No unit transfer follows a lane reciprocal within
``LANES`` + 2 words, and the program runs in the engine tests give results equal to the model's.

Verification
------------

``make engine2-tests`` runs the tests below in Verilator beside the model and ends with a count of passed
and failed tests. The testbench plays the streamer. It expands each ``STREAM`` word with the model's
streamer, turns each micro-operation into the port's fields, and fails when one does not fit a spread.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``generated``
     - The committed ROM and skip table equal what the generators write now
   * - ``random-LANES``
     - 100 random programs at 4, 8 and 10 lanes with entries 16 to 31, skewed predicates, lane
       reciprocals and split loads and stores. The test fails when a feature was never drawn.
   * - ``rom-LANES-SCENE-ITERATIONS``
     - The engine-2 program on five scenes at 4 and 8 lanes and the full window at 10, with result,
       cycle counts, run length and every memory word equal to the model's
   * - ``reset-LANES-STREAM-MICRO``
     - A core reset in the cycle of one micro-operation of a Schur or factor stream, then the window again
   * - ``spoilt-memory``, ``spoilt-skew``, ``spoilt-rcp``, ``spoilt-rom``, ``spoilt-bcw``
     - Negative runs that must fail: a model memory word flipped, the model run without the skew bits or
       with the two lane reciprocals swapped, and a wrong ``bcw`` entry given to the RTL
   * - ``stream-overlap``
     - Stream writes during a run must trip the port assertion

The random programs keep the two rules of the section above. The skew and reciprocal spoils use seed 5,
on which both change the outputs.

Trial synthesis
---------------

A trial synthesis of ``iue2_engine`` alone at 4 lanes, at the slow corner with ideal clocks, wires
estimated from fan-out and no repair, gives 90,787 cells and 10,859 registers (11,748 um2). The released
engine through the same script gives 95,946 cells and 8,197 registers (11,383 um2). The ROM has fallen
from 18,749 to 4,016 words, and the register files have doubled. The worst slack is -86.0 ps in the
unchanged reciprocal unit, against -87.2 ps in the unchanged FMA of the released engine, and the total
negative slack is -10.2 ns against -14.8 ns. With the synthesis's estimate of the layout, engine 2 meets
the clock by 2 ps where the released engine misses it by 2 ps. The new paths have these slacks, which
move by up to 50 ps from one synthesis to the next as the netlist changes elsewhere.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack (ps)
   * - Operand registers after the 32:1 selects
     - +119.8
   * - Register file entries, all writers
     - +100.2
   * - Register file entries from the lane reciprocal result
     - +181.0
   * - Lane enables after the skewed predicate (FMA valid, memory enable)
     - +215.4
   * - Transfer register after the reciprocal entry select
     - +91.8
   * - Broadcast stage 1 after the ``bcw`` select
     - +151.4
   * - Bank requests after the spread map
     - +99.5
   * - Lane load selects
     - +104.8
   * - Bank split of the bases
     - -9.8
   * - Empty-loop flag through the ROM, as in the released engine
     - -26.2, against -0.7 there
   * - Instruction register through the ROM
     - -8.3, against -72.7 there

Unchecked
---------

The streamer itself is not built, so every stream in these tests comes from the model's expansion, and
the port format is checked against the model's micro-operations only. No test preloads the register
files of idle lanes with NaN (row E5 of the review of engine 2), and the engine-2 program has run only
at 4, 8 and 10 lanes. Nothing of engine 2 has been laid out, and the trial synthesis has no layout,
clock tree or hold check.
