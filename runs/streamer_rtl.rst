Streamer of engine 2 in RTL
===========================

The streamer ``iue_streamer`` issues the micro-operations of a ``STREAM`` word, one a cycle, exactly as
the model's expansion in ``model/iue_stream.c`` places them. It drives the sequencer in ``iue_engine``,
which the Engine 2 RTL guide describes.

Design
------

The block part runs from counters. A residue counter steps through a body of 8K cycles (24 for the
Schur update, 32 for the factor), and a window of eight steps holds the steps that the accesses of the
current body can name, from the previous body to the body after next. Each step carries its row
block, group, flags and three word addresses. A step generator fills the two slots of the body after
next once a body, its counters in one cycle and its addresses in the next, so that its path holds one
table lookup and one add. The first ten micro-operations, before the first FMA, carry the start state
of the first body, whose loads are packed closer than those of every later body.

The gradient part comes from the generated table ``rtl/iue_stream_table.sv``, as row E4 of
section "Review of engine 2" in the design review asks. For each Schur first group and each factor
panel the table gives the gradient body and residue in the cycle after the last block body starts, the
cycle of the ``bcw`` load that stays for the whole part, and the four register roles. For each kind it gives the body template by residue. The
template and the start are the results of the expansion's searches, which ``iue_stream_choice`` repeats
for the generator. You regenerate the table with ``make -f model/model.mk stream-table``, which fails
when the committed table was out of date.

Every address is a base from the window or the descriptor plus a small offset that the decode forms
alongside. The streamer gives the base of quad 0, the base of quad 1 and the spread that steps from a
base to each lane, so two 13-bit adds stand before the output registers. The residue compares of the
block part and the template lookup of the gradient part are made a cycle ahead.

The broadcast tree needs the ``bcw`` entry of an FMA two cycles before the FMA issues. The streamer
steps its block residue and its gradient counters two cycles on and gives the entry that the FMA there
reads, or no entry where no FMA follows.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - 1
     - in
     - Core clock and active-low synchronous reset
   * - ``stop``
     - 1
     - in
     - Ends a stream at once, for a failing commit
   * - ``start``
     - 1
     - in
     - Asserted for one cycle with the ``STREAM`` word at issue
   * - ``ctrl_value``, ``imm``
     - 13, 32
     - in
     - Fields of the ``STREAM`` word
   * - ``ar_base``, ``ar_source``
     - 13, 13
     - in
     - ``ar[ctrl_ar]`` and ``ar[ctrl_src]`` at issue
   * - ``busy``
     - 1
     - out
     - A micro-operation slot, from the cycle after ``start`` to the last micro-operation
   * - ``last``
     - 1
     - out
     - The last micro-operation of the stream, after which the sequencer issues again
   * - ``fma_en``, ``fma_dst``, ``fma_a``, ``fma_b``, ``fma_c``
     - 1, 5, 6, 6, 6
     - out
     - FMA fields, operands numbered as in the 32-entry word (``bcw`` 36 to 43, zero 34)
   * - ``fma_neg_product``, ``fma_neg_addend``
     - 1, 1
     - out
     - FMA signs
   * - ``fma_lanes``, ``mem_lanes``
     - LANES each
     - out
     - Lanes of the FMA and of the access
   * - ``mem_op``
     - 4
     - out
     - 0 none, 1 ``LOAD_LANES``, 2 ``STORE_LANES``, 7 ``LOAD_BCW``, 8 ``LOAD_SPLIT``
   * - ``mem_rf``, ``bcw_half``
     - 5, 1
     - out
     - Register entry of a lane access, half of a ``LOAD_BCW``
   * - ``spread``
     - 3
     - out
     - 2 quads (base plus j), 3 quad split (base alone), 4 quad stride (base plus 4 j), for lane j of a quad
   * - ``address``, ``address_quad``
     - 13, 13
     - out
     - Bases of quads 0 and 1, or the word of ``LOAD_BCW`` in ``address``
   * - ``bcw_ahead_valid``, ``bcw_ahead``
     - 1, 3
     - out
     - The ``bcw`` entry that the FMA two micro-operations on reads

Every output is registered. The first micro-operation leaves in the cycle after ``start``, as in the
model, so the inputs feed the start state through one lookup and one add. A reset or ``stop`` clears
the active state, the fill of the window, the gradient counters and ``busy`` (row E8). A ``start``
must not arrive while ``busy`` is asserted. Descriptors that the model rejects, a first group or panel
that leaves nothing to update, give undefined streams.

Test
----

``make stream-tests`` checks the table, runs the lockstep test at 4, 8 and 10 lanes and then runs it
with the roles of the first table entry swapped, which must fail. The test generates the engine-2
program at its lane count, runs one iteration of the full window in the model and captures every
``STREAM`` word with the address registers at its issue. It then adds every kind from every first
group and panel, with and without the panel flag, at three pairs of base addresses. It drives each
stream through the streamer and compares every cycle with the model's expansion: ``busy``, ``last`` at
the last micro-operation, the FMA fields and lanes, the memory operation, lanes, entry and half, the
address of every lane that takes part, worked out from the spread and the bases, and the ``bcw`` entry
of the FMA two micro-operations on. Finally it cuts three streams by reset or ``stop`` and requires
the streamer idle after the cut and the next stream exact.

The table below comes from ``make stream-tests STREAM2_LANES="4 5 6 7 8 9 10"``, which covers every
lane count.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Streams
     - Of them from the program
     - Micro-operations compared
     - Differences
   * - 4 to 7
     - 530
     - 110 (280,208 micro-operations)
     - 731,162
     - 0
   * - 8 to 10
     - 530
     - 110 (149,950 micro-operations)
     - 406,438
     - 0

With the roles swapped the test reports 576 differences at 4 lanes and fails. A streamer that gives a wrong
entry ahead of the gradient FMAs failed the test at 8 lanes in its first stream. That run is not part of
the target, because ``spoilt-bcw`` of ``make engine-tests`` builds the same fault into the engine.

Trial synthesis
---------------

``make synth-streamer`` synthesizes the streamer alone with the block's libraries, barred cells and
register policy under ``constraints/iue_streamer.sdc``, which takes the inputs to arrive 280 ps into
the cycle.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
     - Slack by the layout estimate
     - Worst register-to-register slack, ideal clocks
   * - 4
     - 3,291
     - 481
     - 8 ps
     - 1.6 ps
   * - 8
     - 3,614
     - 622
     - 2 ps
     - -12.9 ps

The addresses a lane gave 3,504 and 4,045 cells and 500 and 693 registers. Under ideal clocks before any
repair, the paths from the inputs into the first step miss by 90 ps at 4 lanes and 109 ps at 8, because
the kind bit drives many loads that repair would buffer. In the engine the inputs come from the
instruction register through the select of the address registers, and the worst of these paths misses by
53 ps at 4 lanes. The estimate of 1,500 to 2,500 cells in section "Engine 2" of "Model cycle counts of
the complete microprogram" was low. The window of steps takes 229 registers.

Unchecked
---------

* The test compares addresses only for lanes that take part. The model gives addresses to some lanes
  that do not, and the streamer does not reproduce them.
* The lockstep test ran in two-state simulation. No four-state run, gate-level simulation or
  equivalence proof of the streamer netlist has been made.
* The timing is an estimate of synthesis and rests on the assumed input arrival. No layout of the
  streamer has been made.
