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

Cases that held
---------------

The memory word counts, the 412 signal pins and the edge lengths, the port budgets with 28 ps of
uncertainty, the single-cycle paths between ``clk`` and ``lite_clk`` and the level handshake, the
pivot loop of the factor, the wire delay of the crossbar across 300 um, the 218 ps SRAM access into a
register at the macro, the 51 mW of macro power, and the cell count at 10 lanes under the 110,000-cell
ceiling were worked in the first review and held.
