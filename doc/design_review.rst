Design review
=============

The plan was reviewed before design work by reading the requirements and the plan alone and working
concrete cases through it. A second review of the plan added cases 2.1 to 2.5. Each row gives the failing
case, its severity, the fix now in the specification, and the test or run that covers it. The status
column says whether that test or run exists and passes in the repository at the commit that the README
names.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - With one 12:1 select from a fixed word position, a lane cannot reach L(2,0) for the update of
       a(2,1), because column starts rotate through the four word positions. Single-entry writes need
       16 port accesses a cycle against 12.
     - Serious
     - A lane owns whole words: any Hessian word loads into a word register of its register file and
       is written back whole. Columns are padded to word boundaries. The lanes of one access use
       consecutive word indices, which lie in different banks. Other operands reach a lane through
       the broadcast.
     - The model's simulator rejects any access that puts two lanes in one bank and any read of a
       value that has not landed (``iue_model cycles`` and the model self-test, at 4, 8 and 10 lanes).
   * - R2
     - The cycle table left out the reduced gradient, the prior gradient, part of recovery and the
       solves' dependent chains, which took the estimate to 181,600 to 183,100 cycles.
     - Serious
     - The gradient rides the factor as a 97th row, the back solve uses the pivot reciprocals, and
       the model counts the cycles of the real schedule.
     - The model's cycle count for iteration 2 of a full window at 4, 8 and 10 lanes (run record
       ``runs/model_cycles.rst``), then ``FIGURE iteration_cycles`` from the bench run ``workload``
       against the goal ``iteration_lane_cycles``.
   * - R3
     - Relinearization of track t+1 and the Schur step of track t wrote the same Hessian word, and
       which came first depended on ``LANES``.
     - Serious
     - One sequencer issues every access, relinearization writes only scratch words, and every
       Hessian entry is updated in one fixed order that does not depend on ``LANES``.
     - An RTL assertion that no SRAM word is read while a write to it is pending, and the bench
       ``workload`` run built at 8 lanes and at 4 lanes against the same expected beats.
   * - R4
     - At 295.3 x 184.5 um the twelve banks with channels and the six macros under the keep-out did
       not fit.
     - Serious
     - Five face-to-face pairs on the north edge, three east columns with 8 um channels, the gradient
       bank at the centre, computed by the floorplan script from the macro sizes at the synthesized
       outline.
     - The floorplan check in CI (macros legal, keep-out clear, pin sides, orientation, utilization
       and aspect) on the placed design.
   * - R5
     - A synchronous reset cannot reach registers behind a clock gate that was shut when the reset
       arrived, so ``m_axis_tvalid`` can come up 1.
     - Serious
     - Every clock gate is forced open while its domain's reset leaf is asserted, and port registers
       stay on the ungated clock.
     - The four-state simulation from all-X (``make xcheck``) and the bench run ``reset_min`` from a
       random start.
   * - R6
     - A start written while the core's reset leaf is asserted stays pending and starts a run on
       stale memories after the reset.
     - Serious
     - The core sends a registered in-reset level, held at least two ``clk`` cycles, that clears
       pending requests, and a start written during it gets SLVERR.
     - The bench run ``core_reset``: the reset edge at each ``clk`` offset from -4 to +4 around a
       start write, and a start in mid-reset.
   * - R7
     - A core reset in mid-packet leaves the output packet open and makes the input side parse a
       data beat as a header.
     - Moderate
     - A packet-open flag per stream. After a core reset the input side drops beats to the next
       ``tlast`` and the output side closes the packet with a status beat.
     - The bench run ``stream_reset``: core resets at beats 0, 1, k and N-1 of an input and of an
       output packet.
   * - R8
     - About 3,000 cycles of fixed latency did not scale with lanes, so 10 lanes missed 144,000.
     - Moderate
     - The schedule overlaps phases so the fixed part stays small, and the model counts it.
     - The model's cycle count at 10 lanes against 144,000.
   * - R9
     - A scan register on ``scan_en`` at its pin loads its chain's previous bit in the first shift
       cycle and turns shifts into captures.
     - Moderate
     - ``scan_en`` is a buffered net from its pin, held at 0 by case analysis in ``func``.
     - The scan shift simulation through all 16 chains on the stitched netlist.
   * - 2.1
     - The front end and the sequencer access one single-ported bank in the same cycle.
     - Serious
     - The front end is not a second issuer. Its memory operations are slots of the one
       micro-instruction stream, each memory operation reaches its macro a fixed number of cycles
       after issue, and one instruction has one memory slot.
     - The model's simulator rejects two accesses to one bank in one cycle, and an RTL assertion
       holds at most one access per macro per cycle.
   * - 2.2
     - Start and input packets have no common order, so a run can start on stale bearings, and a
       window sent during a run overwrites the prior and poses in use.
     - Serious
     - A start waits for a complete window, and ``s_axis_tready`` is low from the start of a run to
       its status beat.
     - The bench run ``backpressure``, which writes START before the last input beats.
   * - 2.3
     - A control reset alone clears the packet-open flags while a packet is still open, so a later
       core reset does not close it.
     - Serious
     - Only both resets together clear the flags. Otherwise only accepted beats change them.
     - The bench run ``stream_reset``, with a control reset alone between two core resets.
   * - 2.4
     - Per-track Jacobian products overrun both the cycle limit and the 26 scratch rows.
     - Serious
     - The pose blocks and pose gradients of all tracks are summed in track order into one set of
       scratch words (1238 to 1349) and added once per iteration. Only feature products are held
       per track. The cycle part stays open with the throughput goal (R11).
     - The model's simulator bounds every access to its region, the cases agree with the
       double-precision reference, and the model's cycle count.
   * - 2.5
     - A status beat that closes a packet cut at beat N-1 looks like the packet's last data beat.
     - Moderate
     - Every output packet ends with a status beat of one fixed format, so the ``tlast`` beat never
       carries result data.
     - The bench run ``stream_reset`` with the core reset at beat N-1 of an output packet.
   * - R10
     - The macro plan of R4 places 18 of the 19 macros. Its east columns hold three bearing banks,
       but the block has four.
     - Moderate
     - All four bearing banks stand in the east columns, and the pose bank moves to the centre,
       facing the gradient bank across a shared channel.
     - The floorplan check in CI, which finds every macro placed, legal and outside the keep-out.
   * - R11
     - The model's Schur update alone takes 381,955 cycles at 8 lanes against 180,000 for a whole
       iteration. A lane group never spans two columns, because the column's value of U reaches the
       lanes only through the one broadcast register, so 25% of lane slots idle, and a 16-entry
       register file stalls on reloads.
     - Serious
     - Partly fixed. The instruction set now lets a reader see the value landed by its own read cycle
       while a newer write is in flight, so the broadcast register is reloaded under its readers. The
       Schur update at 4 lanes runs 284,160 FMAs in 339,840 cycles, and the iteration takes 910,433
       cycles against 360,000. A lane-parallel single-entry load and store would cut the spills of the
       relinearization and recovery kernels; it is not built. The throughput goal stays open.
     - The model's cycle count (``runs/model_cycles.rst``), the bench's ``FIGURE iteration_cycles``
       and the goal ``iteration_lane_cycles``.
   * - R12
     - The mutants check reads the RTL through synthesis and simulates what it writes back. The lane's
       load-entry mask, written as a part-select at a variable offset, came back as a select that starts
       below bit 0, which the simulator reads as entries 0 to 3 at every offset. With no mutant on, the
       workload run failed.
     - Serious
     - The masks are built by shifts, which read alike in both paths and have the same function (all
       128 input combinations compared).
     - The sign-off command's mutants check, whose no-mutant runs now pass.
   * - R13
     - The static drop at SS reached 3.8% on VDD and 4.0% on VSS near the pose and gradient banks,
       against 3% per rail, with M7 straps at 21.6 um and the M8 and M9 mesh at 24 um.
     - Moderate
     - M5 straps are 0.216 um wide, M7 straps stand at 5.4 um and the mesh at 12 um. M6, which carries
       most of the signal overflow, is unchanged.
     - The sign-off command's ir check.
   * - R14
     - Four mutants survive the bench. Three hold a lane's clock gate open (the idle count of lanes 0
       and 1, the active flag of lane 2), and one drops the core reset of the crossbar's stream select
       pipeline. A fifth, which held ARREADY high, survived the first bench.
     - Minor
     - The bench fails a request taken while the previous AXI4-Lite response is held, which catches the
       fifth. An open gate changes no port, because it only adds edges to registers that hold or are
       reloaded before use. The microarchitecture (Clock gating and resets) now states when a lane's
       clock must stop, and a white-box build of the bench (``IUE_GATE_PROBE``) counts the edges behind
       every gate cell once the engine is idle. The design's own bench may not reach inside the design,
       and the gate-level runs use that bench, so the probe never runs on a netlist. The crossbar mutant
       changes no port either. The pipeline's inputs share its reset leaf and its readers' valid bits
       are reset in the same cycle, so it is clear after four cycles of a reset that must last eight.
       The mutants check's own proof of it ran with the memory it needed (13.1 GB in its largest
       process) and gave no verdict within its time limit. In the whole sign-off run
       ``signoff_final`` it ran again, reached 192 frames within its 71 s CPU limit and gave no
       verdict, so the mutant stays a listed survivor.
     - ``make bench-gates`` (runs ``registers`` and ``reset_min`` with the probe) fails on each gate
       mutant and passes on the RTL. The mutants check with these runs as an extra bench caught 29 of
       30 and 20 of 20, and the design's own bench 29 of 30 and 17 of 20 (run ``signoff_final``: 96.7%
       and 100%, and 96.7% and 85.0% by the design's own bench, against 85% and 70%). The bench run ``registers``
       covers the fifth.

Review of the changed engine plan
---------------------------------

After RTL freeze the engine plan was changed on the model to reach the throughput goal: a 32-entry lane
register file with 6-bit operand codes and a 138-bit ROM word, a back solve in column groups and a new
register allocation (Model cycle counts of the complete microprogram, Three changes to the
microarchitecture). The changed engine description was reviewed against the requirements in the same
way as the first plan, before any RTL was written for it. The change was not taken into the RTL, so
the fixes below stand as conditions on any later attempt.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C1
     - A trial synthesis of one lane with 32 entries gives 3,194 more cells a lane, so the block
       comes to about 129,000 to 130,000 synthesized cells, beyond the 110,000 at which the sign-off
       command is said to fit this machine. Scaled from the 36 GB that a 90,000-cell ASAP7 block took
       here, a whole run would need 52 to 54 GB, above the machine's 48 GiB, and ``LANES`` is already
       at its least accepted value of 4.
     - Serious
     - Not taken into the RTL. A later attempt must synthesize the changed RTL and complete one whole
       sign-off run alone on this machine first.
     - Run ``signoff_third`` (114,423 cells, 73 minutes, run alone after a parallel run ran out of
       memory).
   * - C2
     - The combination reaches 721,574 cycles at 4 lanes, and a change after freeze needs a quarter
       less than 910,433, that is at most 682,825 cycles. It misses by 38,749 cycles.
     - Serious
     - Not taken into the RTL. The RTL stays frozen, and the throughput goal stays listed in
       ``signoff/pending``.
     - The model's cycle report (``iue_model cycles``) and the count (``make model-count``).
   * - C3
     - Entries 16 to 31 are undefined at run start, after a core reset in mid-run and after scan
       shift, but the model starts every run with ``rf`` at zero and accepts a read of an entry that
       the run has not written. An FMA reading ``rf[0][20]`` left by an earlier run, stored to gradient
       row 192, gives +0.0 in the model and 2.0 in the RTL. The changed allocation does read such
       entries.
     - Serious
     - For the changed plan: state that ``rf`` is undefined at run start, have the model track a
       written flag for every entry and reject a read of an unwritten one, and run the engine tests
       from a random start state. Not built, because the plan was not taken.
     - Not run. On the frozen RTL, the bench run ``reset_min`` starts from random register values and
       the gate-level runs from four random starts, and all give the model's output bit for bit.
   * - C4
     - The random programs of the engine tests write the operand codes 16 to 19 as literals and draw
       entries modulo 16, so under the new numbering they would never use ``bc``, the immediate or the
       constants, and never touch entries 16 to 31, and would still pass.
     - Minor
     - For the changed plan: take the codes from the instruction set's constants, draw entries 0 to
       31, fill all word registers, and add a run in which the model must reject a code from 36 to 63.
       Not built, because the plan was not taken.
     - Not run.
   * - C5
     - The record of the 32-entry file quoted 143 overflowed global-route edges, a figure of an older
       layout.
     - Minor
     - The record now quotes the 2 edges of the current layout.
     - ``runs/congestion.rst``.

The review also worked these cases, which held: every landing and read cycle of the Timing tables
with the new entries, writes and stores of entries 16 to 31 with 5-bit tags, word register 7 with
narrow memories, ``BC_LANE`` and ``MASK_LOAD`` on the new entries, the rejection of codes 36 to 63,
the operand select of a placed and repaired 32-entry lane (about 50 ps of slack left, from 130.9 ps
today), the row of U as a chain of seven FMAs (42 cycles), the ROM of 2,613,858 bits, and a
utilization of about 66% in the frozen outline. The sequencer's paths through the larger ROM and the
8-lane build were not checked.

Review of engine 2
------------------

Engine 2 was reviewed against the requirements and the engine description (Engine, Microarchitecture,
and the sections Engine 2, Streamer of engine 2 and Engine 2 in the generator of Model cycle counts of the
complete microprogram) before any RTL was written for it. Cases were worked through the description and
run on the model of the branch at commit d568a9f. Rows E11 to E18 come from a second review of the lane
reciprocal and the skewed predicate, on the model of commit ``c425457``. Figures at 4 lanes unless stated.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E1
     - The budget gives the relinearization 56,000 cycles and the recovery 7,000 from the needed FMAs,
       which leave out values computed a second time. The program recomputes 47,359 lane FMAs in the
       relinearization (46 an observation when the rows of U are formed) and 66,303 in the recovery (61
       an observation). The recovery cannot avoid this: the Jacobians of 1,024 observations (18 values
       each) take 4,608 words, and the Hessian has 624 scratch words (1,224 to 1,535 and 2,760 to 3,071),
       of which engine 2 uses 436 within the iterations. At full occupancy the recovery needs
       (19,808 + 66,303) / 4 = 21,528 cycles and the relinearization (201,344 + 47,359) / 4 = 62,176.
       With every other phase at its budget (294,300 cycles) the iteration cannot go below 378,004
       cycles, or 371,828 without the relinearization's recomputation, against the aim of 360,000.
     - Serious
     - Budget the recovery from the work it must execute (at least 21,528 cycles) and state that the
       aim of 360,000 is out of reach with this plan, so that the gate of 455,000 is the condition for
       RTL. Done in the budget section of the record, which now also budgets the recovery from the
       work it executes. The relinearization avoids its recomputation only by parking 72 words a track
       (16 observations of 18 values). The 137 words above 2,934 hold that for one track in flight, but
       not for the 4 or 8 tracks of today's first pass.
     - ``IUE_ENGINE=2 build/model/iue_model count`` (run: repeated 47,359 and 66,303 lane FMAs in
       phases 3 and 8, floor 326,316 cycles from the needed FMAs alone).
   * - E2
     - The gate of 455,000 rests on a relinearization and recovery that the description does not
       design. Both are those of release 1.0 (237,169 and 88,320 cycles at 31.0% and 26.0%
       occupancy), and the section that the budget cites for the interleaved kernel, its register file
       and the load on the reciprocal unit ("Relinearization and recovery of engine 2") does not exist.
       The other phases as built take 322,169 cycles, 27,869 over their budgets (Schur update 244,480
       against 236,800, because the gather of U by component, 123 cycles a track, falls in phase 4;
       factor 54,112 against 46,000; prior 12,994 against 5,000). The two phases must therefore fall
       from 325,489 to 132,831 cycles together, which is their 386,144 executed lane FMAs at 72.7%
       occupancy, or at 60.1% if every other phase reaches its budget.
     - Serious
     - Write the interleaved kernel with its register file size, interval and reciprocal-unit load,
       build it in the generator, and show the model's iteration at or below 455,000 cycles before RTL.
       After the review the offline schedule of the relinearization and recovery was recorded (section
       "Relinearization and recovery of engine 2": 74,727 cycles for both at 4 lanes with 48 entries,
       102,616 with 32 entries). The generator then rebuilt both phases with 32 entries, which gives
       176,289 cycles for them, and with the other changes the iteration came to 485,190, which missed the
       gate by 30,190. The lane reciprocal, the skewed predicate and three program changes then took it to
       452,606 at commit ``cbb4ce5``, and after the fixes of rows E11 to E18 and the loop form of the prior to
       449,627 at commit ``74f7fae``, under the gate (section "Engine 2 at the gate").
     - ``make model-engine2`` (run: 647,658 cycles at 4 lanes, 192,658 over the gate; at commit
       ``4fc5d11`` 485,190; at commit ``74f7fae`` 449,627) and ``IUE_ENGINE=2 build/model/iue_model count``
       (run).
   * - E3
     - 86 words of the program (10 ``LOAD_SPLIT`` and 76 ``STORE_SPLIT``, at every lane count) carry
       ``mem_op`` 8 and 9, which the 3-bit ``mem_op`` field of the Engine instruction table cannot hold.
       The ROM writer stops with "iue_encode: field 8 value 8 does not fit 3 bits". The simulator runs
       the program from decoded words, so no run so far had encoded it. All other fields of the 4,107
       words fit.
     - Serious
     - Widen ``mem_op`` to 4 bits (a 133-bit word), or encode the split accesses as ``LOAD_LANES`` and
       ``STORE_LANES`` with the unused ``mem_sel`` codes 5 and 6, which keeps 132 bits (with that
       mapping every word of the 4 to 10 lane programs encodes). Update the instruction table and the
       decoder to match. Done in the model with the memory codes 5 and 6, and the ROM writer now checks
       that every word decodes back to its instruction.
     - ``IUE_ENGINE=2 build/model/iue_rom OUT`` (run, exit 134). After the fix, ``make rom`` under
       ``IUE_ENGINE=2`` must write the ROM, and the random programs of the engine tests must draw the
       split accesses and ``STREAM``.
   * - E4
     - The description has counters form the micro-instructions, but the model's expansion chooses the
       start of the gradient part and the roles of its four word registers by a search at expansion
       time (up to 128 start cycles and 24 permutations). Over the factor panels 0 to 22 and the Schur
       update the search gives 4 different gaps after the last block FMA (1, 3, 4 and 7 cycles) and 6
       permutations at 4 lanes, and 5 gaps (up to 19) and 8 permutations at 8 lanes. Stream lengths
       (4,536 micro-operations for panel 0 down to 70 for panel 22), landing cycles, the cycle count and
       the results depend on them, so an RTL streamer built from the description cannot match the model.
     - Serious
     - Generate the gradient part's start, register roles and access offsets as a table per kind, panel
       and lane count (24 entries of about 10 bits besides the fixed body template), written with the
       ROM and the skip table, or give them in closed form. Check the RTL streamer micro-operation by
       micro-operation against the model.
     - ``make stream-tests`` (run): the table is generated (``make -f model/model.mk stream-table``), and
       every ``STREAM`` issue of the program and every kind and first group at 4, 8 and 10 lanes go through
       the RTL streamer, compared micro-operation by micro-operation with the model's expansion (731,162
       and 406,438 micro-operations, none different), and a spoilt table fails. ``make engine-tests``
       compares every micro-operation again as the sequencer takes it.
   * - E5
     - Micro-operations are said to take the issue path of ROM words, but their lane enables are not
       those of the four lane modes. At 8 lanes the Schur stream starts with ``limit`` at 4, left by the
       gather of U, and its quad 1 accesses use lanes 4 to 7, which lane mode 2 would turn off. The
       memory lane sets of the gradient part (0x3, 0xC, 0x4 and 0x7 at 4 lanes; 0x7, 0x38, 0xC0, 0x40
       and 0x7F at 8 lanes) cannot be made from all, predicate, limit or both. Lanes 8 and 9 at 9 and 10
       lanes, and 4 to 6 at 5 to 7 lanes, must stay off in a stream for FMAs and memory. The model gives
       them no address (word 0), so enabled they would store to word 0 and meet in bank 0.
     - Minor
     - Give each micro-operation an FMA lane mask and a memory lane mask of ``LANES`` bits from the
       streamer, carried by the lane control clones. State in the Engine specification that a stream
       ignores ``lane_mode``, ``limit`` and ``mask`` and changes none of them.
     - ``make stream-tests`` (run) compares the lane masks at 4 to 10 lanes. ``make engine-tests`` (run)
       has ``nan-LANES-idle`` at 5, 6, 7, 9 and 10 lanes, which fills every entry of the lanes that
       streams leave off with NaN before the start (quiet 0x7FC05A5A in even entries, signalling
       0x7F80A5A5 in odd ones), and ``nan-LANES-all`` at 4 to 10 lanes, which fills every lane. Each runs
       the window for two iterations in 4 to 6 s, with the result, the cycle counts, every
       micro-operation (560,416 at 4 to 7 lanes, 299,900 at 8 to 10) and every memory word equal to the
       model's. One read of an unwritten entry remains. In the first iteration a ``MASK_LOAD`` (pc 433,
       410, 412, 403 and 409 at 5, 6, 7, 9 and 10 lanes) takes entry 7 of every lane above the last
       whole quad, which still holds the preload. The model reads the same unwritten entry. This is the
       second case of row E10, which gives pc 412 and entry 11 of an earlier program at 10 lanes, and it
       occurs at 5, 6, 7 and 9 lanes as well. No enable uses those masks before the next ``MASK_LOAD``,
       so no output changes. ``spoilt-nan`` must fail and does: NaN written over every entry of lane 0
       at micro-operation 40 of the first stream at 10 lanes ends the run with result code 3 and 11,523
       differences. Not run: the preload on the other scenes.
   * - E6
     - The model's micro-operation gives every lane its own word address. The streams use four patterns:
       base + l in each quad, with a base of its own for quad 1; base + 4l for the term loads of the
       factor's gradient part (lanes 0 to 2 in banks r, r + 4 and r + 8); one word for the four lanes of
       a quad in ``LOAD_SPLIT`` (quad 1 one word on in the Schur update, four in the factor); and one
       word for ``LOAD_BCW``. The crossbar splits one index and serves lane (b - r) mod 12 at bank b,
       which covers only the first. Neither the description nor its cell table has the rest.
     - Minor
     - Add a bank split for quad 1 (the existing split alone synthesizes to 86 cells), a stride-4 mode
       in the bank-to-lane map and the shared word of a split load, and add their cells (estimated at
       1,000 to 1,500 at 4 lanes, not synthesized) to the cell table.
     - ``make engine-tests`` (run): the program at 4, 8 and 10 lanes with every stream, with the assertion
       of at most one access per macro and cycle, equal to the model.
   * - E7
     - Each layout conversion is put at about 1,500 cycles. The model takes 10,135 cycles before the
       first ``ITER_BEGIN`` (89 in release 1.0) and 9,917 after the last ``ITER_END`` (1 in release 1.0),
       and 9,064 and 8,846 at 8 lanes, because the copy between the layouts runs in lane 0. The
       iteration count is unchanged, but a run's length and ``CYCLES_RUN`` grow by about 20,000 cycles
       (1.5% of the two-iteration run of 1,315,459 cycles).
     - Minor
     - Correct the figures, or run the conversion a column a lane. State that a failing run skips the
       final conversion, so the prior region keeps the block layout. That is harmless, because the
       output packet of a failing run carries no factor and a start needs a new window (Interface,
       Streams and runs).
     - ``IUE_ENGINE=2 build/model/iue_model cycles`` with the issue cycles of ``ITER_BEGIN``,
       ``ITER_END`` and ``END`` printed (instrumented copy of the simulator, not kept). The engine tests'
       run-length comparison covers the figure once the RTL exists.
   * - E8
     - The only abort is a core reset (result code 4; the register map has no abort bit), and the reset
       list of Microarchitecture, Clock gating and resets names no streamer state. If the streamer's
       active bit is not reset, a reset inside a stream of up to 4,536 micro-operations leaves the fetch
       held and micro-operations issuing into the next run. A failing ``NAN_CHECK`` lets two more words
       issue, and a ``STREAM`` among them would start before the commit stage ends the run, so
       ``engine_done`` would not rise 3 cycles after the check. The program keeps every ``STREAM`` at
       least 121 words after a ``NAN_CHECK``, but the model does not require it. The model also executes
       an FMA, memory operation, transfer or ``loop_end`` on a ``STREAM`` word, which the description
       leaves undefined.
     - Minor
     - Put the streamer's active bit, its micro-operation valid bits and the ``LOAD_BCW`` landing valid
       bits on the sequencer's reset leaf, and let a failing commit stop the streamer. Have the model
       reject a ``STREAM`` within two words after a ``NAN_CHECK`` and a ``STREAM`` word that carries any
       other operation or ``loop_end``. ``bcw`` itself needs no reset (see the cases that held). The two
       rejections are in the model, with self-test cases for both and one that must be accepted; the reset
       leaf is for the RTL.
     - ``make engine-tests`` (run): core resets at the first micro-operation of a Schur stream, in
       mid-body, inside a factor stream and at the last store, each followed by the window again and a run
       equal to the model's. ``make engine-fourstate`` (run, five simulations of 0.3 to 2.1 s) runs the
       engine in the four-state simulator with every register unknown at the start. After a first reset
       the window is loaded and run, a core reset comes inside a stream, and the window is loaded again
       and run through. The runs are the generated program on the full window at 4, 8 and 10 lanes (reset
       at micro-operation 37 of stream 3, 1,937 of stream 64 and 500 of stream 66) and a program of 41
       words at 4 lanes, read from a file, with the Schur update with the gradient row from group 20 and
       the factor update with the gradient of panel 22 (reset at micro-operation 78 of 157). In both runs
       of each no X reached the run status, the stream controls, the fields of a micro-operation in use or
       a memory write, and the micro-operation count of every stream, the result, the cycle counts and all
       4,736 words read back equal the model's. At 10 lanes the first run loads the masks of lanes 8 and 9
       from entries holding X (the ``MASK_LOAD`` at pc 409 of row E5), and nothing checked sees it. Each
       case runs first in two-state simulation with every micro-operation compared. The short program with
       the streamer forced out of the reset must fail and does: 148 micro-operations issue outside a run,
       and the port assertion reports them meeting the reload at the Hessian banks. Not run: two
       iterations and the other scenes in four states. The ``LOAD_BCW`` landing valid bits are on the
       crossbar's reset leaf (``load_bc_pipe`` in ``iue_xbar``), not the sequencer's as asked above. Both
       leaves come from the core reset tree.
   * - E9
     - ``bcw`` takes the operand codes 20 to 27. The relinearization plan sizes the register file from
       its live values (E2), and a 32-entry file as in the earlier change (C1) uses codes 0 to 31 for
       entries. 32 entries, ``bc``, the immediate, the two constants and 8 ``bcw`` entries need 44
       codes, more than the 5-bit operand fields hold.
     - Minor
     - Decide the register file size first, then number the operands from the instruction set's
       constants, as C4 asks. ROM words never name ``bcw``, so only the streamer's micro-operation needs
       the wider code.
     - Not run. The random-program change of C4.
   * - E10
     - At 8 and 10 lanes the ``MASK_LOAD`` of phase 2 (pc 273 at 8 lanes, pc 284 at 10) takes
       ``rf[l][12]`` of lanes 4 to 9, which the ``LOAD_SPLIT`` before it never wrote because it runs under
       ``limit`` 4. At 10 lanes a ``MASK_LOAD`` at pc 412 reads ``rf[8][11]`` and ``rf[9][11]``, as release
       1.0 does at pc 815. No enable uses those masks before the next ``MASK_LOAD``, so no output
       changes, but the written-entry check of C3 would reject the program, and a four-state simulation
       carries X masks in those lanes.
     - Minor
     - Let ``MASK_LOAD`` take the lane enables, so that lanes at or above ``limit`` keep the masks
       cleared at run start, then build the check of C3. The phase-2 masks are now loaded in every
       lane, which removes the first case; the second is that of release 1.0 and stays.
     - Shown with an instrumented copy of the simulator that flags every read of an unwritten entry and
       every enable taken from such a mask (not kept). In the released program the second case is the
       ``MASK_LOAD`` at pc 433, 410, 412, 403 and 409 at 5, 6, 7, 9 and 10 lanes, which reads entry 7 of
       the lanes above the last whole quad; the NaN preload runs of row E5 (run) show it with no output
       changed. Test to write: the written-entry check of C3 in the model.

   * - E11
     - The model landed a lane reciprocal in lane l at t + l + 9 and gave no path for it. Lane l's value
       reaches the collected-value register at the end of t + l + 2, as for ``BC_LANE``, the unit loads its
       result 5 cycles after its input, and the result needs three tree stages and the ``rf`` write, so lane
       l lands at t + l + 12 at the earliest. With a landing one cycle later in the simulator alone the 4-
       and 8-lane runs failed and the workload case ended with a feature pivot failure. The unit's input is
       also in use to t + ``LANES`` + 2, but the model accepted a plain ``RCP`` at t + ``LANES``.
     - Serious
     - Land lane l at t + l + 12 and keep ``RCP``, ``RSQRT`` and the lane reciprocals off the unit's input to
       t + ``LANES`` + 2. Done in the model and the generator. The landing costs 848 cycles at 4 lanes for each
       cycle, so the iteration went from 452,606 to 455,422 with E15 and E16, and with the loop form of the
       prior to 449,627.
     - Self-test cases for the landing of lanes 0, 2 and 3 and for ``RCP`` 6 and 7 cycles after a lane
       reciprocal (``make model-selftest``, run), and ``make model-engine2`` (run, 449,627 cycles at 4 lanes).
   * - E12
     - A lane's clock gate closes 8 cycles after its last lane instruction, but a lane reciprocal writes lane l
       up to ``LANES`` + 11 cycles after issue. At 4 lanes the ``RCP_LANES`` of the first observation of phase 3
       is followed by eleven empty words, so lanes 1 to 3 would lose the result (816 of the 896 lane
       reciprocals of iteration 2 at 4 lanes have a lane with no lane instruction in time).
     - Moderate
     - Keep a lane's gate open while a reciprocal result is on its way to it, from the valid bit of the return
       path, and put those valid bits and the unit's lane counter on the crossbar's reset leaf.
     - ``make engine-tests`` (run): the program runs equal to the model with the hold, and ``spoilt-gate``,
       built without it, ends in a feature pivot failure. ``make gate-probe`` (run): the testbench's clock
       gate probe over the workload, iterations and failures runs, whose program has lane reciprocals,
       passes on all 4 gates, so the hold releases once the engine is idle, and ``make gate-probe-bad``
       with the gates tied open fails the probe.
   * - E13
     - The unit was said to take lane l's entry at issue + l, but the simulator read every lane at issue. A
       program whose FMA lands in lane 7's entry at t + 7 gave 0.25 in the model where a read at t + 7 gives
       0.0625. The generated programs never write the entry in that window.
     - Minor
     - Every lane copies its entry at issue, and the unit collects one lane a cycle from the copies. The
       simulator now reads every lane at issue, and Engine, section Engine 2 states it.
     - Self-test case "read a cycle before lane 3 lands" (run).
   * - E14
     - The lane register file has an FMA port and a load port, but the model accepted a lane reciprocal, an
       FMA and a load landing on three entries of one lane in one cycle. The program lands a reciprocal with an
       FMA result 128 times an iteration. A third write port costs 1,128 to 1,188 cells a lane in trial
       synthesis.
     - Moderate
     - The reciprocal shares the load port. The simulator rejects a load that lands in a lane with that lane's
       reciprocal, and the generator's scheduler keeps loads off those cycles.
     - Self-test cases "load landing with a lane reciprocal" (rejected) and "load landing a cycle earlier"
       (accepted) (run).
   * - E15
     - A lane reciprocal took every lane, including lanes 8 and 9 at 10 lanes and 4 to 6 at 5 to 7 lanes,
       which the wide kernels leave idle. At 10 lanes the first one reads entries of lanes 8 and 9 that the run
       has not written, and 145 more write +inf there. Nothing reads them, but a four-state simulation carries
       X through the unit.
     - Minor
     - Take only the lanes below ``limit`` and derive the busy window and landing from ``limit``. Done.
     - ``make model-engine2`` (run, equal outputs at 4 to 10 lanes).
   * - E16
     - The generator kept the recorded order of a wide kernel whenever the kernel was narrower than
       ``LANES``, for a reason that held only while a reciprocal spread changed the lane limit. The iteration
       at 10 lanes stayed above that at 8 lanes, and 5 to 7 lanes were slower than 4.
     - Minor
     - Apply the order at every lane count in engine 2. Done. At commit ``74f7fae`` 10 lanes take 246,490
       cycles against 246,459 at 8.
     - ``IUE_ENGINE=2 build/model/iue_model cycles`` (run).
   * - E17
     - The lane reciprocal wrote its results with origin 0, the origin of the constant +0.0, and did not mark
       its operand live, so the count's extra column went to -2,879 lane FMAs in phase 3 and the count still
       passed.
     - Minor
     - Give each result its own origin and mark the operand live. The count now fails on a gap column below
       zero.
     - ``IUE_ENGINE=2 build/model/iue_model count`` (run, PASS), and FAIL with the old origins (run once on a
       copy).
   * - E18
     - Neither addition was described. Engine listed the transfers only up to ``MASK_LOAD`` with a 4-bit
       ``pred_ar``, Timing had no writer that lands lane by lane, and the record still gave engine 2 a
       138-bit word and 485,190 cycles.
     - Minor
     - Engine, section Engine 2 now gives the state, the 139-bit word, the operations with their lanes, read
       and landing cycles and busy window, and the skew with its wrap. Model cycle counts of the complete
       microprogram, section Engine 2 at the gate, gives the figures.
     - Self-test case for a skewed predicate that wraps (run).

The review also worked these cases, which held. Inside a stream the simulator applies every landing and
read rule of Engine, Timing to each micro-operation, and ``make model model-stream model-engine2`` passed
on the work tree: the stream harness at 4 to 10 lanes (and it failed with one FMA dropped), and all ten
cases against the reference with equal outputs at 4 to 10 lanes. Each stream starts after a drain of
every write in flight and ends with a store 4 cycles after its last FMA, whose result lands one cycle
after the next ROM word issues, and the generator's fence covers that. A stream store issued at t reaches
its macro at t + 5 and a ROM load issued at t + 1 at t + 6, so later loads see it. The streamer copies
``ar[ctrl_ar]`` and ``ar[ctrl_src]`` at issue. No ``STREAM`` word ends a loop, and streams run at loop
depth 3 (Schur update) and 2 (factor) of the 4 levels. The simulator found no two lanes of an access in
one bank in the full window at 4 to 10 lanes. The split words of two quads lie 1 or 4 words apart, and a
Schur body at 8 lanes fits its 6 ``LOAD_BCW``, 4 loads, 4 stores and at most 3 split loads into 24
cycles. All 76 ``STORE_SPLIT`` words run under ``limit`` 4, so no split store comes from a part of a quad
or a quad that the lane count cuts. With the register files filled with random values, and again with
NaN, at the start of every run, all ten cases gave the same output files at 4 to 10 lanes, so engine 2
reads no register entry before writing it except those of E10, and a stream cut by a reset or scan shift
leaves nothing that the next run reads. No ``bcw`` value lives across a stream: clearing ``bcw`` at every
stream start left the cycle counts at 4, 8 and 10 lanes unchanged, and every stream first reads ``bcw``
at micro-operation 10, after its own loads. For the broadcast the RTL must put the ``bcw`` select in front
of stage 1, registered by t - 3 from a look-ahead of the streamer, with ``bc`` as the default for ROM
words, and the first two micro-operations never need it. On the released layout of run ``signoff_final``
at SS with its extracted parasitics, the path from ``bc`` into stage 1 has 468.8 ps of slack (arrival
664.9 ps), stages 2 and 3 have 683.3 and 593.6 ps, and the ``LOAD_BC`` path into ``bc``, which
``LOAD_BCW`` would share without the entry select, has 73.6 ps. A 9:1 select of about four gates (35 to
80 ps each on these paths) fits. The budget's arithmetic holds: the occupancies, the sum of 357,300 and the
81.5% needed by the phases other than the Schur update. The output packets of engine 2 have the beat
counts, ``tlast`` positions and layout of release 1.0 in the workload, partial, iter4 and early_tlast
cases, with zero padding rows in both, and the pivot_fail and nan cases give the same two beats. A trial
synthesis of the ROM alone, in area mode without timing, gives 34,189 cells (3,387.4 um2) for the 4-lane
program of release 1.0 and 6,474 cells (652.6 um2) for the 4,107 words of engine 2, a saving of about
27,700 cells rather than 10,000 to 16,000. With the added logic as estimated (streamer up to 2,500, ``bcw``
600, split selects 400, addressing of E6 about 1,500) the block comes to about 92,000 synthesized cells,
and about 105,000 with a 32-entry register file (3,194 more cells a lane, C1), below the 110,000 at which
sign-off fits this machine. The ROM's cell area falls by about 2,700 um2, so the frozen outline is not at
risk from the ROM.

Not checked: the sequencer's hold of the fetch during a stream on the paths from the instruction
register through the ROM, the ROM synthesized with timing and inside the block, hold at the fast corner
on new paths, utilization of the outline with the added logic, the load on the reciprocal unit of an
interleaved relinearization, whether the padding FMAs of diagonal blocks can set a sticky bit that
release 1.0 would not, scan shift itself (the random start state stands in for it), and the lane counts
other than 4 against their own cycle goals.

The second review worked these cases, which held. The simulator rejected ``BC_LANE``, ``RCP``, ``MASK_LOAD``
and a second lane reciprocal inside the busy window and accepted them after it, at 4 and 10 lanes, and no
program at 4 to 10 lanes has fewer than ``LANES`` words from a lane reciprocal to another transfer, through
loop back edges and zero-count skips. In the full window at 4 to 10 lanes no program read the entry between
issue and the last landing, wrote into the read window, or read ``bc`` in the window of a lane reciprocal.
With NaN or random register files at run start the outputs were the same, so a sequence cut by a core reset
or scan shift leaves nothing that a later run reads. The copy FMA in front of a pivot's ``RSQRT_LANES`` ends a
NaN, infinite, zero or subnormal pivot with the result code of before. A skewed predicate with ``ar`` at 14
and mask 0x3 enables lanes 2 and 3, the wrap occurs in the programs only in lanes at or above ``limit``,
operations whose ``pred_ar`` differ never share a word, and the track mask tested at bit ``AR_CLONE`` + l
gives the enables of the flags it replaced, bit for bit. Every 139-bit word decodes back to its instruction,
and engine 1's ROM and cases are unchanged. In trial synthesis the select and a 10-bit tag add 51 cells to
the reciprocal unit (5,476 against 5,425), whose worst path stays in its Newton step, and a skew adder in the
lane moves the arrival of ``memory_enable`` from 335.6 to 343.0 ps (565 ps of slack). The lane counter and a
return tree come to about 250 cells at 4 lanes (estimate). Not checked in the second review: layout slack
and hold of the return tree and of the select in front of the unit, any RTL (none existed), the block's
synthesis with the 139-bit ROM, the pivot path limit against the feature pivots of the wide kernels, and the
changes of the prior and the gather of U.

Review of ECO 1
---------------

ECO 1 (the iteration interrupt, ``eco/iteration_irq``) was reviewed against its description in
``doc/interface.rst`` (Registers, Interrupts, Resets) by working cases through the patched RTL, the test
patches and the layout script, without a part in writing them. Rows I1 to I7 are its findings; the
cases that held are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - I1
     - The control unit tests (``tests/io``) failed 3 of 17 on the patched RTL: their harness left the
       new ports of the register block and run control unconnected, and expected ``IRQ_ENABLE`` to read
       back 0x3 after a write of all ones.
     - Serious
     - A third patch (``io.patch``) connects the ports, expects bit 2, and adds four unit tests of bit 2:
       four iterations at both ``lite_clk`` phases, a clear one cycle before, in and after the set, and
       a core reset and a control reset placed from one cycle before to six after an iteration end.
     - ``make io-tests`` (21 of 21 pass on ``rtl/``), CI step ``control-streams``.
   * - I2
     - Every iteration end in the bench runs fell at the same phase of ``lite_clk``, so bit 2 was always
       taken in the first cycle of the two-cycle iteration event. A mutant with a one-cycle event
       (``iteration_event = iteration_flag``) passed all five new runs.
     - Minor
     - The bench's run ``irq`` has a part that writes ``START`` ahead of the window and holds back the
       last input beat by 0 and then 1 ``clk`` cycle, so the two runs end their first iteration at the
       two phases; it checks that the interrupt moves by one cycle against the run start. The unit test
       ``iteration_irq`` checks both phases too.
     - Bench run ``irq`` (part "both lite_clk phases") passes on the patched RTL, with the interrupt
       459,747 and 459,746 cycles after the run start; on a copy with the mutant it fails, since the
       interrupt never comes in the run whose last packet follows 8 idle cycles. ``make io-tests``, and
       ``make eco-mutants`` at commit ``8d49d3a`` (mutant ``run_event_flag_only``).
   * - I3
     - No bench run places a reset in the cycles around an iteration end, where the event, the count
       and the reset meet.
     - Minor
     - The unit tests do, where the cycle can be placed exactly: a core reset acting from one cycle
       before to six after the end, and a control reset whose first or last acting edge falls there.
     - ``make io-tests`` (``irq_core_reset``, ``irq_control_reset``).
   * - I4
     - The bench's check of the run registers expected ``CYCLES_LAST`` unchanged after any failed run.
       With the patch a run that fails after its first iteration shows the count of its last completed
       iteration, so the check would fail a correct design. The committed failure cases all fail in
       their first iteration, so no run showed it.
     - Minor
     - The patched bench expects the earlier count only when the run completed no iteration
       (``ITER_DONE`` 0), and otherwise a count that is not 0 and not above ``CYCLES_MAX``.
     - Bench runs ``failures``, ``irq`` and ``irq_resets`` on the patched RTL.
   * - I5
     - The description did not say that bit 2 of the last iteration comes before bit 0, nor that a core
       reset clears ``CYCLES_LAST`` without setting bit 2.
     - Minor
     - ``doc/interface.rst`` gives the completion rule once (Interrupts) and the reset rule (Resets).
     - Document change.
   * - I6
     - ``irq`` is low while a core reset acts, even with bit 2 set and enabled, because the interrupt
       level is taken from the core's side. The description said nothing of it, and the bench only
       noted it.
     - Minor
     - ``doc/interface.rst`` and ``doc/integration.rst`` say so. The bench's part "core reset" of run
       ``irq_resets`` checks that ``irq`` falls once, no earlier than the reset acts, and rises within
       three cycles after it stops acting.
     - Bench run ``irq_resets``.
   * - I7
     - After a failed run the bench checked only ``IRQ_STATUS`` bit 1 and cleared bits 0 and 1, so a
       stray bit 2 would pass and stay set.
     - Minor
     - The patched bench expects exactly bits 0 and 1, and bit 2 as well when ``ITER_DONE`` is not 0,
       and clears all three bits.
     - Bench run ``failures`` on the patched RTL.

The review worked these cases, which held. The last iteration of a run sets bit 2 before the output
packet ends and bit 0 after it. A set and a clear of bit 2 in one ``lite_clk`` cycle leave it set. A
read of ``IRQ_STATUS`` in the cycle that sets bit 2 returns the value before the set, and one cycle later
the new value. A failure in the first iteration sets no bit 2. ``irq`` follows ``IRQ_STATUS`` and
``IRQ_ENABLE`` within three ``clk`` cycles. A core reset alone keeps ``IRQ_ENABLE`` and
``IRQ_STATUS`` and clears ``CYCLES_LAST`` without setting bit 2, and a control reset alone clears both
registers. The equations that the layout script builds from spare cells were read against the patched
RTL, and the sign-off command's ``equiv`` check compares the ECO's netlist with the patched RTL's
synthesis.

Cases that held
---------------

The memory word counts, the 412 signal pins and the edge lengths, the port budgets with 28 ps of
uncertainty, the single-cycle paths between ``clk`` and ``lite_clk`` and the level handshake, the
pivot loop of the factor, the wire delay of the crossbar across 300 um, the 218 ps SRAM access into a
register at the macro, the 51 mW of macro power, and the cell count at 10 lanes under the 110,000-cell
ceiling were worked in the first review and held.
