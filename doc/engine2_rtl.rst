Engine 2 RTL
============

Engine 2 adds to the pipelines of Microarchitecture a 32-entry lane register file with new operand codes,
a predicate skewed by lane, split loads and stores, a lane reciprocal, and a streamer that issues the
micro-operations of a ``STREAM`` word with their address spreads. This page gives their cycles and
interfaces, the engine tests and the trial synthesis. Microarchitecture, section Modules, lists the modules
and their instances.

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

A lane reciprocal takes the lanes below ``limit`` at its issue. The crossbar walks them one a cycle with a
one-hot lane counter and returns each result through a tree of three stages, like the broadcast tree.
The result enters the register file through the lane's load port, which the model keeps free of loads in
that cycle. For an issue in cycle t the table gives where lane l is.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Lane l
   * - t + 1
     - Copies its entry with the lane fields of the issue (lane 0 puts it straight into its transfer register)
   * - t + l + 1
     - Puts the copy into its transfer register, which counts as an arrival for the clock gate
   * - t + l + 2
     - The centre collects the value
   * - t + l + 3
     - The reciprocal unit takes it, tagged with the lane and entry
   * - t + l + 8
     - The unit's result register is loaded at the end of the cycle
   * - t + l + 9 to t + l + 11
     - Return tree stages 1 to 3 are loaded, the last with the lane of its pair and the entry decoded
   * - t + l + 12
     - The lane writes the result through its load port, which the model gives as the landing cycle

The lane's clock gate closes 8 cycles after its last arrival, so the walk keeps it open to t + l + 9. A
return flag a lane, set while the result is in the unit's output register or return stages 1 and 2,
keeps it open from t + l + 10 to the write (row E12 in the design review, section Review of engine 2). The
assertion ``load_port_shared`` in ``iue_lane`` fails when a load and a result meet at a load port.

Streams
-------

The ``STREAM`` word issues like any word and hands the streamer its descriptor. From that cycle the
sequencer holds its fetch, and it fetches the next word in the cycle of the last micro-operation, so that
the word issues right after it. The hold comes from registers alone, and the instruction register has no
hold of its own, so the paths through the ROM keep the shape they have in the released engine. A
micro-operation issues in the cycle in which the streamer presents it and takes the same issue path as a
ROM word from there on. The streamer presents one in every cycle from the one after the ``STREAM`` word,
as the model issues them, because a cycle without one still counts.

The streamer's outputs are registered, and ``iue_engine`` joins them into the sequencer's
micro-operation port.

.. list-table::
   :header-rows: 1

   * - Field
     - Streamer output
     - Meaning
   * - ``valid``, ``last``
     - ``busy``, ``last``
     - A micro-operation issues in this cycle, and the last one releases the fetch
   * - ``fma_en`` to ``fma_neg_addend``
     - Same names
     - FMA fields with the 6-bit operand codes of the 139-bit word
   * - ``fma_lanes``, ``mem_lanes``
     - Same names
     - One bit a lane, which replace the lane mode, the limit and the masks
   * - ``mem_op``, ``mem_rf``, ``half``
     - ``mem_op``, ``mem_rf``, ``bcw_half``
     - ``LOAD_LANES``, ``STORE_LANES``, ``LOAD_BCW`` (7) or ``LOAD_SPLIT`` (8), the entry, the ``bcw`` half
   * - ``spread``, ``address``, ``address_quad``
     - Same names
     - Spread and the bases of quads 0 and 1, as in the spread table below, or the word of ``LOAD_BCW``
   * - ``bcw_ahead_valid``, ``bcw_ahead``
     - Same names
     - The ``bcw`` entry that the FMA issued two cycles later reads

The streamer derives the ``bcw`` entry that enters the broadcast tree (Microarchitecture, section
Broadcast tree) from its own counters: a block FMA at residue r of its body reads entry r mod 8, and a
gradient FMA reads the entry of its term. The look-ahead is invalid where no FMA follows two cycles on, so
a ROM word after a stream sees ``bc``. Micro-operations 0 and 1 of a stream cannot read ``bcw``, and the
model's streams first read it at micro-operation 10.

The model gives every lane its own word address. The streamer gives the address patterns of row E6 in
the design review (section Review of engine 2) as a spread and two bases, so the crossbar needs one more
bank split and no address a lane.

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

Verification
------------

``make engine-tests`` runs the tests below in Verilator beside the model and ends with a count of passed
and failed tests. In the program runs the testbench follows the streamer. It expands each ``STREAM`` word
with the model's streamer when the sequencer starts it and compares every micro-operation in the cycle
the sequencer takes it: ``valid`` and ``last``, the FMA fields and lanes, the memory operation, lanes,
entry and half, the address of every lane that takes part, worked out from the spread and the bases,
and the ``bcw`` look-ahead. It also fails when a micro-operation of the model fits no spread.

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
       cycle counts, run length, every micro-operation and every memory word equal to the model's
   * - ``reset-LANES-STREAM-MICRO``
     - A core reset in the cycle of one micro-operation of a Schur or factor stream, then the window again
   * - ``after-stop-LANES``
     - At 4, 8 and 10 lanes, windows that fail a feature pivot, one after another without a reset, until one
       stops with a store in the instruction register, then a clean window, which must complete with every
       memory word equal to the model's
   * - ``spoilt-memory``, ``spoilt-skew``, ``spoilt-rcp``, ``spoilt-rom``
     - Negative runs that must fail: a model memory word flipped, the model run without the skew bits or
       with the two lane reciprocals swapped
   * - ``spoilt-bcw``
     - Must fail: a streamer that names entry 1 for entry 0 of ``bcw`` ahead of a gradient FMA, and the other
       way round
   * - ``spoilt-gate``
     - Must fail: lanes whose clock gate ignores the return flag
   * - ``stream-overlap``
     - Stream writes during a run must trip the port assertion
   * - ``stream-loop-LANES``
     - 12 random programs at 4, 8 and 10 lanes with a loop whose end lies on the word after a Schur
       ``STREAM``, so that the loop end is fetched while the fetch is held
   * - ``spoilt-fetch-hold``, ``spoilt-skip-482``
     - Must fail: a loop end taken under the fetch hold, and a wrong skip address for the loop at ROM
       word 482. Every run compares the fetched skip address with the model's at each loop issue, because
       a skip address only changes the results when a loop runs zero times.
   * - ``nan-LANES-idle``, ``nan-LANES-all``
     - The window for two iterations with the register files of the lanes that streams leave off (5, 6, 7,
       9 and 10 lanes), or of every lane (4 to 10 lanes), filled with quiet and signalling NaN at the start
   * - ``spoilt-nan``
     - Must fail: NaN written over every entry of lane 0 inside the first stream at 10 lanes

The random programs do not follow the lane limit, so they take a lane reciprocal to walk every lane. They
keep loads off the cycles in which a reciprocal result lands, keep every ``RCP``, ``RSQRT`` and lane
reciprocal ``LANES`` + 3 cycles after a lane reciprocal, and let writes land on its entry during the
walk, which the copy at issue must not see. The skew and reciprocal spoils use seed 5, on which both
change the outputs.

.. list-table::
   :header-rows: 1

   * - Run
     - Micro-operations compared
     - Outcome
   * - ``rom-4-full-2``
     - 560,416
     - 449,153 cycles an iteration, as the model
   * - ``rom-8-full-2``
     - 299,900
     - 245,976 cycles an iteration, as the model
   * - ``rom-10-full-1``
     - 149,950
     - 246,023 cycles an iteration, as the model
   * - ``spoilt-bcw``
     - 280,208, of which 5,856 unlike the model's
     - 707 differences, memory words among them
   * - ``spoilt-gate``
     - None
     - The run ends after 16,242 cycles with a feature pivot failure, before the first stream

Trial synthesis
---------------

A trial synthesis of ``iue_engine`` with the streamer at 4 lanes (``make synth-engine``),
at the slow corner with ideal clocks, wires estimated from fan-out and no repair, gives 89,672 cells and
11,582 registers (11,813 um2). The same script on the engine with the stand-in for the streamer and the
earlier reciprocal gave 90,787 cells and 10,859 registers (11,748 um2). The streamer, the copies and the
return path add registers, while the program of the current generator has 3,905 words at 4 lanes
against 4,016 before. The worst slack
is -84.2 ps in the unchanged FMA, and the total negative slack is -17.7 ns, of which -14.0 ns lies in the
FMAs, against -10.2 ns before. With the synthesis's estimate of the layout, engine 2 meets the clock by
1 ps. The slacks move by up to 50 ps from one synthesis to the next as the netlist changes elsewhere. The
paths below are those of the new logic and of the paths it joins.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack (ps)
   * - Streamer's first step from the instruction register, through the address register select
     - -53.1
   * - Streamer's address register
     - -35.1
   * - Streamer's gradient set-up registers (bases, stay address, template slot)
     - -26.5
   * - Streamer's panel base from the instruction register
     - -22.3
   * - ``bcw`` look-ahead in the streamer
     - +127.3
   * - Sequencer and crossbar after the streamer's outputs
     - No endpoint has its worst path from the streamer
   * - Broadcast stage 1 after the ``bcw`` select
     - +164.0
   * - Register file entries from the return tree
     - +52.3
   * - Register file entries, all writers (the FMA's tag, through unbuffered fan-out)
     - -22.2
   * - Reciprocal copy and transfer registers
     - +140.3
   * - Return tree, return flags and the lane counter
     - +507.7
   * - Empty-loop flag through the ROM, as in the released engine
     - -28.9
   * - Bank split of the bases
     - -22.3

The paths into the streamer's first step hold the select of ``ar[ctrl_ar]`` and ``ar[ctrl_src]``, an add
of the panel, a table lookup and a 13-bit add. They end in the window of steps and the address register,
which the micro-operation in the cycle after the ``STREAM`` word needs.

Unchecked
---------

``make engine-fourstate`` runs the engine in the four-state simulator with every register unknown at
the start, a core reset inside a stream and the window run again, at 4, 8 and 10 lanes, and a short
program with two streams (review of engine 2, row E8). ``make gate-probe`` runs the testbench's clock
gate probe over the runs whose program has lane reciprocals.

The NaN preload runs on the full window only, and the four-state runs cover one iteration after the
reset. The trial synthesis has no layout, clock tree or hold check. The layout and sign-off of engine 2
are given in the records Engine 2, first layout, and Engine 2 sign-off runs.
