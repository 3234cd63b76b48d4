Model cycle counts of the complete microprogram
===============================================

The generator now writes every phase of the iteration, and the model runs it at 4 to 10 lanes. These
runs decided three changes to the generator and the instruction set, then four changes to the schedule
that spread the relinearization over the lanes and shorten the factor, and then the read rules of the
RTL taken into the model with four further schedule changes. The results agree with the
double-precision reference, but an iteration still takes 2.5 to 4.3 times the cycle target, which stays
open.

Runs
----

The runs used the self-test (``make -f model/model.mk model-selftest``), the case generator with its
reference comparison (``iue_model cases DIR``) and the cycle report (``iue_model cycles``). The self-test
runs two iterations of a full and a partial window at 4, 8 and 10 lanes and requires equal factors, poses
and track tables::

    selftest: full window, 8 lanes, code 0, iteration 2 2031736 cycles (target 180000), run 4063525 cycles
    selftest: full window, 0 output values differ between lane counts
    selftest: partial window, 0 output values differ between lane counts
    selftest: a flipped bit gives 1 difference
    selftest: PASS

Schur update missed the gradient row of class 0
-----------------------------------------------

The first complete program converged to the reference's minimum, but much more slowly. After one
iteration of the first workload window the clones differed from the reference by 6.4e-2, against a limit
of 1e-4. A comparison of the working triangle after phase 4 with the double-precision sums found every
Hessian entry right and the gradient entries of columns 4, 8 to 92 unchanged by the tracks::

    worst 1.204e+01 at (96,88): engine -4.294755e-02 ref -2.371275e-03

The column loop gave every class 24 - i words, but column 4i of class 0 has 25 - i, and its last word
holds row 96. The Schur update had been checked only for equal results between lane counts, which this
fault does not break. The word count of class 0 is now 25 - i.

.. list-table::
   :header-rows: 1

   * - Workload window 1, 8 lanes
     - Before
     - After
   * - Clone difference, iteration 1
     - 6.43e-02
     - 6.56e-08
   * - Feature difference, iteration 1
     - 2.01e-02
     - 1.70e-07
   * - Factor below the diagonal, iteration 2
     - 1.03e-01
     - 1.11e-05

Write and read in one instruction
---------------------------------

The first program was rejected by the model::

    iue model: program rejected at cycle 112, pc 112: STORE_ONE reads rf[0][14] before its write lands

The scheduler let an rf write issue in the cycle of the last read of the old value, and here a spill
store read the entry that an FMA of the same instruction wrote. The model registers the FMA write before
the store reads, so it counts the read as one in flight. The scheduler now issues an rf write one cycle
after the last read of the entry, and the engine section states the rule.

ROM address
-----------

The program at 4 lanes takes 17,422 words, beyond the 13-bit ROM address. Loops over the groups of the
aligned copy and of the row transform took it down from 21,126 words, and the address is now 15 bits.

.. list-table::
   :header-rows: 1

   * - Program
     - 4 lanes
     - 5 lanes
     - 6 lanes
     - 7 lanes
     - 8 lanes
     - 9 lanes
     - 10 lanes
   * - Schur update alone
     - 6,061
     - 5,620
     - 3,326
     - 4,109
     - 2,258
     - 2,467
     - 2,078
   * - Complete iteration
     - 17,422
     - 16,503
     - 12,040
     - 14,591
     - 9,994
     - 10,710
     - 9,929

Agreement with the reference
----------------------------

Every case of ``iue_model cases`` passes, and so did 24 further windows (seeds 20 to 31, full and partial,
two iterations) run through the same comparison by a harness that was not kept. The table gives the largest relative difference of a clone and
of an active feature over all iterations of each case. The failing windows fail the same way in the
engine and the reference: column 41 with code 1, track 23 with code 2, and code 3 from phase 3.

.. list-table::
   :header-rows: 1

   * - Case
     - Iterations
     - Clone
     - Feature
   * - workload (two windows)
     - 2
     - 7.59e-08
     - 2.90e-07
   * - partial
     - 2
     - 6.35e-08
     - 4.77e-07
   * - iter4
     - 4
     - 7.43e-08
     - 2.24e-07
   * - malformed_type
     - 1
     - 5.34e-08
     - 3.64e-07
   * - malformed_length
     - 1
     - 7.16e-08
     - 1.62e-07
   * - early_tlast
     - 1
     - 8.29e-08
     - 2.76e-07
   * - late_tlast
     - 1
     - 7.28e-08
     - 2.17e-07

Cycle count
-----------

.. list-table::
   :header-rows: 1

   * - Iteration 2, full window
     - 4 lanes
     - 8 lanes
     - 10 lanes
   * - Schur update alone, before the fix of class 0
     - 644,611
     - 381,955
     - 332,483
   * - Complete iteration, lowest free register
     - 2,660,445
     - 2,209,372
     - 2,121,296
   * - Complete iteration, free register left longest ago
     - 2,625,345
     - 2,174,272
     - 2,086,196
   * - Complete iteration, inputs loaded at their use and reloaded from their rows
     - 2,482,809
     - 2,031,736
     - 1,943,660
   * - Target
     - 360,000
     - 180,000
     - 144,000

Lane 0 first took the lowest free register for a new value, which made each value wait for the readers
of the one before it. Taking the free register left longest ago saved 35,000 cycles at every lane count.
The observation then loaded all of its inputs first, and the allocator spilled most of them at once.
Loading each input next to its first use, and reloading an evicted input from its own gradient row
instead of a spill row, saved another 143,000 cycles.

At 8 lanes the two relinearization passes take 1,236,844 cycles (61%), the Schur update of the tracks
394,560, the factor 258,835 and the prior 79,340. The relinearization runs in lane 0 alone, about 740
cycles for an observation in the first pass and 470 in recovery. The loop body of two observations at 8
lanes holds 378 FMAs and 226 memory operations in 1,385 cycles, 825 of them without an FMA or memory
operation, because the 16 registers are reused so closely that most operations wait for the last reader
of their register. The count does not fall with the lane count.

The schedule was written to be plainly free of hazards, not fast. The larger steps towards the target
are observations spread over the lanes (the tracks of a group in the first pass),
fewer spills in the observation kernel, and a trailing update of the factor that skips the columns
already factored, which the full-triangle Schur update now visits with zero rows of U.

Schedule over the lanes
-----------------------

At 4 lanes the two relinearization passes took 1,266,668 of the 2,482,809 cycles of an iteration, all in
lane 0. The tracks are independent up to the pose blocks, so the generator now runs them in wide kernels,
which execute the same instructions in lanes 0 to G - 1 on G tracks or clones at once. G is 4 below 8
lanes and 8 from 8 lanes on, so every result is computed by the same lane program at every lane count.
Four steps landed, each with the ROM, the loop skip table and the cases regenerated and the self-test and
``check`` passing. The outputs of every case are equal bit for bit to those of the program before them,
and only the cycle counts in the status words of the cases changed::

    selftest: full window, 4 lanes, code 0, iteration 2 1582724 cycles (target 360000), run 3165542 cycles
    selftest: full window, 0 output values differ between lane counts
    check: 0 of 10 cases differ from tests/cases

Recovery, phase 8, now runs a track a lane. The world point and D of each lane go to Hessian words of
its own, the feature sums stay in three words a lane, and each spill takes one gradient row a lane. The
reciprocal unit serves one lane at a time, and each result is copied down from the last lane with a
falling lane limit, so that lane l keeps its own.

The first relinearization pass, phase 3, runs in two parts. A track a lane first computes the feature
sums, L_f and v of a group. Then each track of the group in order gets its pose blocks and rows of U, a
clone a lane, and its Schur update. Each lane turns the track mask into the observation flag of its own
clone with the same falling lane limit. The pose blocks therefore keep their track order, and the clone
table and pose blocks are now stored by clone, so that one ``LOAD_LANES`` gives each lane its clone's
word. The feature pivots of a group are checked track by track after the group is factored, so a failing
window still reports the first failing track (23 in ``feature_pivot_fail``).

The factor, phase 6, updated the whole triangle after every panel. Its panels now run in two loops, and
the second loop starts its Schur update at column 52, past every column that the first loop has
finished. The update of each column runs its groups in a loop, which keeps the program within the ROM.

A wide kernel spills a value with one ``STORE_ONE`` and reloads it with one ``LOAD_ONE`` a lane. When it
must free a register, it now weighs the next use of a value that it can reload (from its own row, its
word or an earlier spill) twice as far away as that of a value it would have to spill. Factors of 4 and
more made the iteration longer, and 2 gave the figures below.

.. list-table::
   :header-rows: 1

   * - Iteration 2, full window
     - 4 lanes
     - 8 lanes
     - 10 lanes
   * - Before
     - 2,482,809
     - 2,031,736
     - 1,943,660
   * - Recovery a track a lane
     - 2,128,432
     - 1,640,783
     - 1,553,123
   * - Relinearization a track a lane, then a clone a lane
     - 1,676,319
     - 1,107,502
     - 1,027,570
   * - Factor update of the trailing columns
     - 1,586,692
     - 1,056,803
     - 981,119
   * - Wide kernels evict a value they can reload first
     - 1,582,724
     - 1,048,547
     - 973,311
   * - Target
     - 360,000
     - 180,000
     - 144,000

.. list-table::
   :header-rows: 1

   * - Phase, before and after
     - 4 lanes
     - 8 lanes
     - 10 lanes
   * - 3 Relinearization
     - 789,188 to 333,812
     - 759,364 to 219,724
     - 751,748 to 219,988
   * - 6 Factor
     - 402,739 to 313,112
     - 258,835 to 208,136
     - 230,611 to 184,160
   * - 8 Recovery and update
     - 477,480 to 122,399
     - 477,480 to 84,631
     - 477,480 to 85,343

.. list-table::
   :header-rows: 1

   * - Program words
     - 4 lanes
     - 5 lanes
     - 6 lanes
     - 7 lanes
     - 8 lanes
     - 9 lanes
     - 10 lanes
   * - Before
     - 17,422
     - 16,503
     - 12,040
     - 14,591
     - 9,994
     - 10,710
     - 9,929
   * - After the four steps
     - 18,948
     - 18,969
     - 14,734
     - 16,565
     - 14,358
     - 15,205
     - 13,932

Four factor loops (Schur updates from columns 4, 28, 52 and 76) gave 1,555,337 cycles at 4 lanes, but
22,234 words, and were not kept. Three further attempts made the iteration longer and were backed out:

.. list-table::
   :header-rows: 1

   * - Attempt, 4 lanes
     - Iteration 2
   * - Schur pairs of columns k and k + 4 that share one load of U
     - 1,587,076
   * - Wide kernels spilling a register group to one Hessian word a lane
     - 1,845,284 (and out of spill words at 8 lanes)
   * - Jacobians of a clone kept in Hessian words and read back
     - 1,628,932

The shared loads of U changed nothing because the Schur update is limited by ``bc``. Each value of
U[k][m] arrives by ``LOAD_BC`` and serves four FMAs, and no write to ``bc`` may issue while another value
is being read. A loop body of six pairs therefore takes 309 cycles for 144 FMAs. The wide kernels are
limited by their register allocation instead. At 4 lanes a round of rows of U takes 978 cycles for 215
FMAs and 349 memory operations, most of them spills and reloads of one lane at a time.

The Schur update of the tracks (670,528 cycles at 4 lanes, 42%) is now the largest phase, followed by
the relinearization (21%) and the factor (20%). The next steps are a Schur update that feeds U[k][m]
from registers instead of ``bc``, fewer spills in the wide kernels, and a trailing factor update whose
column range follows the panel at run time.

Reads while a write is in flight
--------------------------------

The model used to reject every read of an ``rf`` entry while a write to it was in flight, and every read of
``bc`` while another write to ``bc`` was in flight. The RTL has no such limit. Every write lands through a
fixed pipeline in the cycle of the Timing table of the engine section, and each reader takes the register
in a fixed cycle: FMA operands, ``BC_LANE`` and ``MASK_LOAD`` read ``rf`` one cycle after issue (the lanes'
control register comes first), stores read it three cycles after issue, the lanes see ``bc`` through three
broadcast stages, and the reciprocal unit and the pivot checks take ``bc`` in the issue cycle. The model
now gives each reader the latest write landed by its read cycle, which the engine section lists, and
still rejects two writes that land on one entry or on ``bc`` in one cycle. The self-test checks the read
cycles with hand-written programs, and it fails when the store read is moved to the issue cycle::

    selftest: store 3 cycles after the FMA       00000000, expected 00000000
    selftest: store 4 cycles after the FMA       3f800000, expected 3f800000
    selftest: FMA 5 cycles after the FMA         00000000, expected 00000000
    selftest: bc one cycle before LOAD_BC lands  40000000, expected 40000000

The scheduler then lets an ``rf`` write issue before the last read of the old value, as long as it lands
after that read, and a ``LOAD_BC`` issue while the value before it is still being read. The first program
on these rules ran through the engine tests and the testbench with every output beat and the status
word equal to the model's. Counted over two iterations of the full window at 4 lanes, the final program
reads ``rf`` for an old value 3,285,826 times in FMAs, 352 times in ``BC_LANE`` and 2,048 times in
``MASK_LOAD``, stores see a write that lands after their issue 529,322 times, and FMAs read ``bc`` with a
newer value in flight 2,592,064 times.

Four schedule changes followed, each with the ROM, the skip table and the cases regenerated, the
self-test, ``check``, the engine tests and the testbench passing. The outputs of every case are equal bit
for bit to those before, and only the cycle counts in the status words changed.

.. list-table::
   :header-rows: 1

   * - Iteration 2, full window
     - 4 lanes
     - 8 lanes
     - 10 lanes
     - Words at 4 lanes
   * - Before
     - 1,582,724
     - 1,048,547
     - 973,311
     - 18,948
   * - Reads see the last landed write
     - 1,053,719
     - 746,896
     - 706,528
     - 12,624
   * - Schur loop bodies of four columns, the copy of U without a loop
     - 1,008,495
     - 714,372
     - 681,384
     - 17,087
   * - Memory order by word instead of by area
     - 957,320
     - 671,005
     - 638,001
     - 16,787
   * - Three factor loops, prior sums two columns at a time
     - 933,361
     - 653,874
     - 623,554
     - 19,564
   * - Loops that run once written out
     - 910,433
     - 648,842
     - 618,306
     - 18,749
   * - Target
     - 360,000
     - 180,000
     - 144,000
     -

The Schur update of a track now takes 4 columns in a loop body instead of 2 and copies U without a loop,
so the loads of one part overlap the FMAs of the part before. The factor's rank-4 update runs its group
loop over four columns. The scheduler kept two memory operations of one area in order even when their
words could not meet, which held every load of a pose block behind the store of the block before, and
now compares the words by address register and offset. The factor runs in three loops with Schur
updates from columns 4, 36 and 68, and the prior sums of columns c and c + 1 run together, column c + 1
one loop body behind, so that every sum keeps its order. Loops with a count of one are now straight code.

The phase figures below are the cycles up to each phase's ``NAN_CHECK``, with phases 3 and 4 added up
over the tracks.

.. list-table::
   :header-rows: 1

   * - Phase, before and after
     - 4 lanes
     - 8 lanes
     - 10 lanes
   * - 2 Prior
     - 80,717 to 38,972
     - 79,340 to 37,901
     - 79,072 to 37,693
   * - 3 Relinearization
     - 333,681 to 237,169
     - 219,593 to 171,849
     - 219,857 to 172,617
   * - 4 Schur update
     - 670,656 to 339,840
     - 394,688 to 217,024
     - 342,720 to 194,304
   * - 6 Factor
     - 313,112 to 160,197
     - 208,136 to 109,765
     - 184,160 to 100,885
   * - 7 Back solve
     - 54,009 to 41,240
     - 54,009 to 41,240
     - 54,009 to 41,240
   * - 8 Recovery and update
     - 122,399 to 88,320
     - 84,631 to 66,368
     - 85,343 to 66,872

The program words at 4 to 10 lanes are 18,749, 17,755, 16,873, 16,643, 13,879, 14,545 and 14,136. The
testbench run reports the final program's iteration at 4 lanes::

    PASS  bench        14 of 14 items passed, 71 s
    figures: bench_lanes=4 bench_iteration_cycles=9.1043e+05

Two attempts made the iteration longer and were backed out. Both put register groups of a wide kernel
into Hessian words, so that a spill or a reload takes one lane operation instead of one a lane, but a
reload then overwrites four registers, and the kernels spill more:

.. list-table::
   :header-rows: 1

   * - Attempt, 4 lanes
     - Iteration 2
   * - Wide kernels spill a register group with one ``STORE_LANES`` (957,320 before)
     - 1,061,608
   * - Jacobians of the observation parked in Hessian words and read back (938,973 before)
     - 1,046,621

The Schur update now runs its 284,160 FMAs at 4 lanes in 339,840 cycles. The relinearization and recovery
are held by one-lane spills: the recovery loop body at 4 lanes holds 168 FMAs and 340 memory operations,
296 of them ``STORE_ONE`` and ``LOAD_ONE`` of spilled values, in 631 cycles. The lane-0 parts (prior,
panel rows and back solve, about 110,000 cycles at 4 lanes) are held by dependent chains.

Lane FMAs by phase
------------------

The lane FMA report runs two iterations of the first workload window at 4, 8 and 10 lanes and accounts for
every lane-cycle of iteration 2. You run it with ``iue_model count``, or with ``make model-count``, which
also checks that its self-checks fail on the two faults described below. A phase is cut at the issue cycle
of its ``NAN_CHECK``, as in the phase figures above, and phases 3 and 4 are added up over the tracks.
The ``NAN_CHECK`` of phase 8 and the cycle up to ``ITER_END`` form a last row of one cycle, so the rows add
up to the iteration exactly (910,433 cycles at 4 lanes).

The needed lane FMAs are derived from the formulas of the algorithm and of the double-precision reference,
for the window that runs. The full window has 64 observed tracks with 16 observations each. Every term of
every entry counts once. A product with its addend is one FMA, a sum of n products takes n FMAs, a lone
addition or scaling takes one, and divisions and roots go through the reciprocal unit. Padding rows,
copies, constants and values computed a second time are not counted.

.. list-table::
   :header-rows: 1

   * - Phase
     - Needed lane FMAs
     - Full window
   * - 1 Clone table
     - 42 a clone: the rotation 24 (3 squares, 3 cross products and 2 an entry) and the prior error 3 x 5 + 3
     - 672
   * - 2 Prior
     - 96 x 96 terms of -(Lambda e)
     - 9,216
   * - 3 Relinearization
     - 58 a track: anchor rotation 24, ray 6, ray / rho 3, f 3, D 9, L_f 7 and v 6. 193 an observation:
       f - p_k 3, c 9, h 2, r 2, rotation part 3, position part 12, Jf 18, H_ff and g_f 18, pose block and
       gradient 21 x 2 + 6 x 2, H_cf 18 x 2 and its rows of U 6 x 6
     - 201,344
   * - 4 Schur update
     - (97 x 98 / 2 - 1) x 3 a track, because the 97 rows of the triangle have 96 columns
     - 912,384
   * - 5 Pose blocks
     - 27 a clone
     - 432
   * - 6 Factor
     - For each column j from 0 to 95, 97 - j for the diagonal and the scaled rows, and 97 - k for each later
       column k
     - 156,752
   * - 7 Back solve
     - 96 - j for column j, with y_j as the first addend
     - 4,656
   * - 8 Recovery and update
     - 18 an observation (H_cf^T dx, starting from g_f), 15 a track (two solves with L_f and the feature
       update) and 26 a clone (half angle 3, product 12, norm 4, scaling 4, position 3)
     - 19,808
   * - Iteration
     -
     - 1,305,264

The simulator counts every issued word in the phase of its cycle. A word whose FMA is enabled in at least
one lane is an FMA word. Its enabled lanes are executed lane FMAs and its disabled lanes are idle lanes. A
cycle without an enabled FMA takes ``LANES`` lane-cycles and is classified by what else the word issues.
After the run every executed lane FMA of the iteration is classified, in the order of the table below, and
the FMAs beyond the need are the executed ones minus the needed ones.

.. list-table::
   :header-rows: 1

   * - Column
     - Lane-cycles counted
   * - Unused
     - FMAs whose result never reaches the output of the run (factor without its padding rows, poses and
       features), ``bc`` or the mask of a lane below ``limit``, directly or through other FMAs, registers and
       memory
   * - Copies
     - Copies (x 1 + 0 of either sign) and constants
   * - Repeated
     - FMAs with the same signs and operands as an earlier used FMA of the iteration. An operand is known by
       the FMA that computed it, through spills and copies, or by the memory word it was loaded from
   * - Extra terms
     - The rest of the FMAs beyond the need
   * - Idle lanes
     - Disabled lanes of FMA words
   * - Memory only
     - Words with ``LOAD_LANES``, ``STORE_LANES``, ``LOAD_ALL`` or ``LOAD_BC`` and no enabled FMA
   * - One-lane memory
     - Words with ``LOAD_ONE`` or ``STORE_ONE`` and no enabled FMA, which carry the spills and reloads and
       the per-lane words of the wide kernels
   * - Transfer or control
     - Words with only a transfer or control operation
   * - Nothing
     - Empty words, which wait for a dependent result or for the last reader of a register

The tables give iteration 2 of the full window. All figures are lane FMAs or lane-cycles, and a phase's
lane-cycles are its needed FMAs, its FMAs beyond the need, its idle lanes and its cycles without an FMA
times ``LANES``.

.. list-table::
   :header-rows: 1

   * - Phase, 4 lanes
     - Needed
     - Executed
     - FMA words
     - Cycles
     - Lane-cycles
     - Occupancy
   * - 1 Clone table
     - 672
     - 1,184
     - 1,184
     - 1,734
     - 6,936
     - 17.1%
   * - 2 Prior
     - 9,216
     - 9,313
     - 9,313
     - 38,972
     - 155,888
     - 6.0%
   * - 3 Relinearization
     - 201,344
     - 294,464
     - 75,248
     - 237,169
     - 948,676
     - 31.0%
   * - 4 Schur update
     - 912,384
     - 1,127,424
     - 284,160
     - 339,840
     - 1,359,360
     - 82.9%
   * - 5 Pose blocks
     - 432
     - 432
     - 432
     - 2,960
     - 11,840
     - 3.6%
   * - 6 Factor
     - 156,752
     - 311,684
     - 90,116
     - 160,197
     - 640,788
     - 48.6%
   * - 7 Back solve
     - 4,656
     - 4,849
     - 4,849
     - 41,240
     - 164,960
     - 2.9%
   * - 8 Recovery and update
     - 19,808
     - 91,680
     - 23,760
     - 88,320
     - 353,280
     - 26.0%
   * - Iteration end
     - 0
     - 0
     - 0
     - 1
     - 4
     - 0.0%
   * - Iteration
     - 1,305,264
     - 1,841,030
     - 489,062
     - 910,433
     - 3,641,732
     - 50.6%

.. list-table::
   :header-rows: 1

   * - Gap, 4 lanes
     - Unused
     - Copies
     - Repeated
     - Extra terms
     - Idle lanes
     - Memory only
     - One-lane memory
     - Transfer or control
     - Nothing
   * - 1 Clone table
     - 16
     - 448
     - 48
     - 0
     - 3,552
     - 0
     - 1,024
     - 20
     - 1,156
   * - 2 Prior
     - 0
     - 97
     - 0
     - 0
     - 27,939
     - 2,448
     - 63,856
     - 788
     - 51,544
   * - 3 Relinearization
     - 14,016
     - 31,552
     - 47,359
     - 193
     - 6,528
     - 47,232
     - 274,176
     - 27,396
     - 298,880
   * - 4 Schur update
     - 141,696
     - 73,344
     - 0
     - 0
     - 9,216
     - 134,144
     - 0
     - 16,384
     - 72,192
   * - 5 Pose blocks
     - 0
     - 0
     - 0
     - 0
     - 1,296
     - 0
     - 3,264
     - 408
     - 6,440
   * - 6 Factor
     - 59,943
     - 25,773
     - 0
     - 69,216
     - 48,780
     - 81,568
     - 53,088
     - 18,660
     - 127,008
   * - 7 Back solve
     - 0
     - 97
     - 0
     - 96
     - 14,547
     - 0
     - 38,596
     - 788
     - 106,180
   * - 8 Recovery and update
     - 3,008
     - 2,560
     - 66,303
     - 1
     - 3,360
     - 13,312
     - 109,760
     - 11,580
     - 123,588
   * - Iteration end
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 4
     - 0
   * - Iteration
     - 218,679
     - 133,871
     - 113,710
     - 69,506
     - 115,218
     - 278,704
     - 543,764
     - 76,028
     - 786,988

At 8 and 10 lanes the needed FMAs, the copies, the repeated FMAs and the extra terms are those of 4 lanes,
because every result is computed by the same lane program. The unused FMAs of the Schur update and the
factor grow with the lanes past the end of a column, and at 10 lanes lanes 8 and 9 idle in the wide
kernels.

.. list-table::
   :header-rows: 1

   * - Phase, 8 lanes
     - Executed
     - FMA words
     - Lane-cycles
     - Occupancy
     - Unused
     - Idle lanes
     - Without an FMA
   * - 1 Clone table
     - 1,184
     - 1,184
     - 13,872
     - 8.5%
     - 16
     - 8,288
     - 4,400
   * - 2 Prior
     - 9,313
     - 9,313
     - 303,208
     - 3.1%
     - 0
     - 65,191
     - 228,704
   * - 3 Relinearization
     - 303,168
     - 39,800
     - 1,374,792
     - 22.1%
     - 22,720
     - 15,232
     - 1,056,392
   * - 4 Schur update
     - 1,274,880
     - 162,048
     - 1,736,192
     - 73.4%
     - 289,152
     - 21,504
     - 439,808
   * - 5 Pose blocks
     - 432
     - 432
     - 23,680
     - 1.8%
     - 0
     - 3,024
     - 20,224
   * - 6 Factor
     - 359,300
     - 59,140
     - 878,120
     - 40.9%
     - 107,559
     - 113,820
     - 405,000
   * - 7 Back solve
     - 4,849
     - 4,849
     - 329,920
     - 1.5%
     - 0
     - 33,943
     - 291,128
   * - 8 Recovery and update
     - 94,240
     - 12,760
     - 530,944
     - 17.7%
     - 5,568
     - 7,840
     - 428,864
   * - Iteration end
     - 0
     - 0
     - 8
     - 0.0%
     - 0
     - 0
     - 8
   * - Iteration
     - 2,047,366
     - 289,526
     - 5,190,736
     - 39.4%
     - 425,015
     - 268,842
     - 2,874,528

.. list-table::
   :header-rows: 1

   * - Phase, 10 lanes
     - Executed
     - FMA words
     - Lane-cycles
     - Occupancy
     - Unused
     - Idle lanes
     - Without an FMA
   * - 1 Clone table
     - 1,184
     - 1,184
     - 17,340
     - 6.8%
     - 16
     - 10,656
     - 5,500
   * - 2 Prior
     - 9,313
     - 9,313
     - 376,930
     - 2.5%
     - 0
     - 83,817
     - 283,800
   * - 3 Relinearization
     - 303,168
     - 39,800
     - 1,726,170
     - 17.6%
     - 22,720
     - 94,832
     - 1,328,170
   * - 4 Schur update
     - 1,382,400
     - 139,776
     - 1,943,040
     - 71.1%
     - 396,672
     - 15,360
     - 545,280
   * - 5 Pose blocks
     - 432
     - 432
     - 29,600
     - 1.5%
     - 0
     - 3,888
     - 25,280
   * - 6 Factor
     - 394,884
     - 53,508
     - 1,008,850
     - 39.1%
     - 143,143
     - 140,196
     - 473,770
   * - 7 Back solve
     - 4,849
     - 4,849
     - 412,400
     - 1.2%
     - 0
     - 43,641
     - 363,910
   * - 8 Recovery and update
     - 94,240
     - 12,760
     - 668,720
     - 14.1%
     - 5,568
     - 33,360
     - 541,120
   * - Iteration end
     - 0
     - 0
     - 10
     - 0.0%
     - 0
     - 0
     - 10
   * - Iteration
     - 2,190,470
     - 261,622
     - 6,183,060
     - 35.4%
     - 568,119
     - 425,750
     - 3,566,840

At 4 lanes an iteration may take 1,440,000 lane-cycles and takes 3,641,732. The algorithm needs 1,305,264
of them. The program executes 535,766 lane FMAs beyond that need, leaves 115,218 lanes idle in its FMA
words and issues no FMA in 421,371 cycles (1,685,484 lane-cycles). Empty words and one-lane memory
operations take most of those cycles.

The Schur update alone takes 1,359,360 lane-cycles, 94% of the budget, although it runs at 82.9%
occupancy. The simulator finds its 912,384 needed FMAs used and computed once, and its 215,040 FMAs beyond
the need are lanes past the end of a column and padding rows (unused) and the copies of U into the aligned
copy. The relinearization and the recovery take 1,301,956 lane-cycles for 221,152 needed FMAs. One-lane
spills, reloads and per-lane words take 383,936 of these lane-cycles and empty words 422,468. Their 113,662
repeated FMAs compute the observation, the world point and L_f again, 46 an observation when the rows of U
are formed and 61 an observation in the recovery. The factor takes 640,788 lane-cycles for 156,752 needed
FMAs. Its 69,216 extra terms are the products with zero rows of U over the columns that the first panel of
each of the three factor loops has finished, 4 (97 - k) for each such column k of each later panel. The
other extra terms are the activity flag added to the three feature pivots of a track and its complement
(193), the row 96 terms of the back solve, which meet -1.0 (96), and the mask value of the feature update
(1). The lane-0 parts (clone table, prior, pose blocks and back solve) need 14,976 FMAs but take 84,906
cycles, and 81% of these cycles issue no FMA because each waits on a dependent chain in one lane.

At full occupancy the needed FMAs set the floor of the cycle count, 1,305,264 / ``LANES``. That is 326,316
cycles at 4 lanes, 163,158 at 8 and 130,527 at 10, 90.6% of the target at every lane count. The target
therefore leaves 9.4% of its lane-cycles for everything that is not a needed FMA. The FMAs that the program
executes today would take 460,258 cycles at 4 lanes even at full occupancy, so the target needs fewer FMAs
beyond the need as well as far fewer cycles without an FMA.

The counter reproduces the earlier count over the whole run, 3,682,076 enabled lane FMAs in 1,820,958
cycles at 4 lanes and 4,094,764 in 1,297,735 cycles at 8 lanes. Of these, 16 at 4 lanes and 32 at 8 lanes
clear the scratch words before the first ``ITER_BEGIN``.

The report checks itself and exits with 1 when a check fails. The issued words of each phase must equal
its cycles between the phase ends, its lane FMAs, idle lanes and cycles without an FMA must fill its
lane-cycles, the rows must add up to the cycle count of the iteration, and the executed lane FMAs must
equal the results of the iteration counted where they land in ``rf``. ``make model-count`` runs the report
again with each of two faults in ``IUE_COUNT_FAULT`` and fails unless both fail. With ``tail`` the report
drops the row after the last ``NAN_CHECK``, as an attribution that stops at that check would, and with
``lanes`` it counts every lane of an FMA word as enabled. Both failed at every lane count, at 4 lanes
with::

    count: FAIL: the phases add up to 910432 cycles, the iteration takes 910433
    count: FAIL: the phases hold 1956248 lane FMAs, 1841030 results of the iteration landed

The needed FMAs come from the formulas and not from the simulator. They equal the used FMAs that are
computed once in the clone table, prior, Schur update and pose blocks, and differ elsewhere only by the
extra terms listed above, at every lane count. Only the full window was counted. The repeat test knows an
operand by where it came from, and it does not find a value computed again from other words that hold the
same bits. Every value read by ``BC_LANE`` or ``LOAD_BC`` counts as used.

Unchecked
---------

The engine tests ran the programs at 4 and 8 lanes, and the full and partial windows at 10 lanes, and
the testbench ran them at 4 lanes. The gate-level simulations have not run the new programs. The cycle
target is missed at every lane count.
