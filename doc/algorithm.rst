Algorithm and microprogram
==========================

The engine runs one Gauss-Newton iteration of the camera update as a fixed microprogram. The generator
(``model/iue_gen.c``) writes the program for each lane count from 4 to 10, and the model executes it cycle
by cycle. This page gives the order of operations that the generator fixes, the memory that each phase
uses and the cycle counts. The instruction set and its timing are given in the engine section of the
specification.

The program computes the complete update: relinearization, feature elimination, prior, factor, solve,
feature recovery and the state update. Its results are equal bit for bit at every lane count, and they
agree with the double-precision reference of the model within FP32 rounding.

Phases
------

One iteration is framed by ``ITER_BEGIN`` and ``ITER_END`` and runs the phases below in order. Phases 3
and 4 run the tracks in groups of G tracks, where G is 4 below 8 lanes and 8 from 8 lanes on. Each phase
ends with ``NAN_CHECK``, whose phase number is the one in the table, so a run that fails with result code
3 reports it.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Lanes work on
   * - 1 Clone table
     - Rotation and position of each clone, prior error e, cleared pose blocks
     - lane 0
   * - 2 Prior
     - Working triangle from the prior triangle, gradient row -Lambda e
     - Hessian words (copy), lane 0 (gradient)
   * - 3 Relinearization
     - First pass over a group: feature sums, L_f and v. Then for each track of the group: pose blocks and
       rows of U
     - a track a lane (first pass), a clone a lane (rows of U)
   * - 4 Schur update
     - Rank-3 update of the working triangle with U of one track
     - Hessian words
   * - 5 Pose blocks
     - Sum of the pose blocks and pose gradients into the working triangle
     - lane 0
   * - 6 Factor
     - Cholesky factor with the gradient as a 97th row, in panels of four columns
     - lane 0 (panel), Hessian words (trailing update)
   * - 7 Back solve
     - Step in gradient rows 96 to 191
     - lane 0
   * - 8 Recovery and update
     - Second relinearization pass, feature corrections, clone update
     - a track a lane (recovery), lane 0 (clone update)

Work that is not a sweep over Hessian words runs as kernels. The generator records each piece of it as a
sequence of operations on values, and then gives each value a register, spilling it to gradient rows when
the entries run out (16 in release 1.0's engine, 32 in engine 2). A value loaded from a gradient row that the kernel does not write is reloaded
from that row instead of being spilled. The scheduler then places every instruction as early as its
operands allow. A write to an ``rf`` entry may issue before the last read of the old value, provided it
lands after that read, and two memory operations keep their order only when one of them is a store and
their words can meet. Words are told apart by address register and offset range, and any write to the
address register in between makes the generator assume that they meet.

A lane-0 kernel runs in lane 0 alone, selected with ``LIMIT_SET`` to 1, and spills to gradient rows 224 to
255. A wide kernel runs the same instructions in lanes 0 to G - 1, each lane on its own track or clone.
The kernel reaches its data in three ways:

* a word that every lane needs (a clone, a step, the point and factor of the track whose rows of U are
  built) comes with ``LOAD_ALL``,
* a word of the lane's own track comes with ``LOAD_LANES`` from per-lane Hessian words, or with one
  ``LOAD_ONE`` or ``STORE_ONE`` per lane through the address registers that hold the lane numbers,
* a spilled value goes to one gradient row per lane, with one ``STORE_ONE`` per lane.

A value of a word that the kernel does not write is reloaded with its whole word instead of being
spilled. Because a spill takes one ``STORE_ONE`` a lane, a wide kernel that must free a register
weighs the next use of a value it can reload twice as far away as that of one it would have to spill.
Lanes G and above stay idle, so G, and with it every result, is the same at 4 to 7 lanes and at 8 to 10
lanes. The reciprocal unit serves one lane at a time. A result is copied from ``bc`` into the
lanes below l + 1 for l = G - 1 down to 0, each step with its own ``LIMIT_SET``, so that lane l keeps its
own result.

Order of operations
-------------------

Every value is computed by one lane in an order that does not depend on ``LANES``. For an entry of the
working triangle the order is as follows:

1. the prior value,
2. the update of each track in track order 0 to 63 (three FMAs, below),
3. the pose block of its clone, summed separately over the tracks in track order,
4. the update of each earlier panel of the factor (four FMAs) and then the updates inside its own panel.

A panel updates only the columns after its own, because the entries of the other columns meet zero rows
of U and would keep their values.

The gradient row (row 96) starts with -(Lambda e), whose sum runs over the columns of the prior triangle
in order 0 to 95, with the diagonal term of column j first among the terms of column j. Lane 0 forms the
sums of two columns c and c + 1 at a time, with the rows of column c + 1 one loop body behind those of
column c, so that every sum still takes its terms in column order. Rows 97 to 99 are
padding, zero in the prior, and stay zero.

The update of track t on entry (i, k), where row 96 is the gradient row, is three dependent FMAs::

    a = a - U[i][0] U[k][0]
    a = a - U[i][1] U[k][1]
    a = a - U[i][2] U[k][2]

Here U is the 97 x 3 matrix H_cf L_f^-T of the track, and its row 96 is v = L_f^-1 g_f, so the same three
FMAs give the reduced gradient.

The feature sums H_ff and g_f of a track are summed over its clones in order 0 to 15, and each pose block
over the tracks in order 0 to 63. The three feature pivots of a group are checked track by track, each
track with its pivots in order, after the whole group is factored. A run that fails with result code 2
therefore reports the first failing track, as the reference does.

Relinearization
---------------

Every observation is computed as follows, with every FMA predicated on the clone bit of the track mask.
The world point is f = p_a + R_a (alpha, beta, 1) / rho, with the 3 x 3 Jacobian D of f. The Jacobians
use the closed form of Jh [c]x, so the rotation part of Jc is::

    [ h_x h_y    -(1 + h_x^2)   h_y  ]
    [ 1 + h_y^2  -h_x h_y       -h_x ]

The position part is -Jh R_k^T and the feature part is Jh R_k^T D.

Phase 3 takes the tracks in groups of G. The first pass runs a track a lane. Each lane loads its track
row, computes f and D, and then runs the 16 clones in order, adding to the feature sums H_ff and g_f of
its own track. The sums are updated in place, so that an FMA skipped by the predicate leaves them
unchanged. After the clones each lane factors H_ff and computes v = L_f^-1 g_f, and the group's pivots
are checked.

Then each track of the group in order gets its pose blocks and rows of U, a clone a lane, in 16 / G
rounds. Every lane starts by turning the track mask into its own clone's observation flag (all clone
bits or none) and loads that flag as its mask. It computes the observation again, adds Jc^T Jc and
Jc^T r to the pose block of its clone, and forms the six rows of H_cf, which start at zero so that an
unobserved clone gives zero rows. The forward substitution with L_f turns each row into a row of U, which
goes straight into the row table with one ``STORE_ONE`` per lane. Row 96 receives v, and the Schur
update of the track follows. The pose blocks are summed in track order because the tracks of a group
take their turns in order.

A track with a zero mask has H_ff = 0. To avoid a failing check, the generator adds 1 - a to each
diagonal entry, where a is an activity flag set to 1.0 by any observing clone. The factor is then the
identity and U and v are zero. In phase 8 the same flag, multiplied by the FP32 value with bits
``0x3F80FFFF``, is loaded as the lane mask, so the feature update of an inactive track is skipped and its
track row is written back bit for bit.

Recovery repeats the first pass, a track a lane, with the residual r - Jc dx_k in place of r. The feature
correction is then dF = L_f^-T L_f^-1 (g_f - H_cf^T dx), and the factor L_f is recomputed from the same
operations, so its values are identical.

Factor and back solve
---------------------

Phase 6 factors four columns j0 = 4p at a time. Lane 0 factors the 4 x 4 diagonal block, with
``PIVOT_CHECK`` on each pivot, and then scales the rows below it in groups of four. Row r of a group lies
in word q or q + 1 of each panel column at a position that does not depend on p, so one loop body serves
every panel. The diagonal entry receives d s_j, the square root of the pivot, and s_j goes to gradient row
j. The four columns are written into the row table as four components of U, rows above the panel are
cleared, and the Schur update with rank 4 applies the trailing update.

The panels run in three loops, panels 0 to 7, 8 to 15 and 16 to 23. The Schur update of each loop starts
after the columns of its first panel (columns 4, 36 and 68), so a later loop skips the columns that the
earlier ones have finished. In these updates the groups of a column run in a loop, not one after the
other, which keeps the program within the ROM, and each loop body holds a group of four columns.

Phase 7 computes dx_j for j = 95 down to 0 as one dependent chain over the rows of column j, rows j + 1 to
96. Gradient row 192 holds -1.0 for row 96, so the chain ends with the term -y_j, and
dx_j = -(sum) s_j.

Schur update
------------

Lanes work on consecutive words of one column, because ``LOAD_LANES`` gives lane l the word at
``ar + offset + l``. A group is up to ``LANES`` such words, and each column takes ceil(W / ``LANES``)
groups for its W words. ``bc`` carries U[k][m] for the column, read by ``LOAD_BC``, and each lane takes
U[i][m] for the rows of its word from an aligned copy of U.

Column k starts at row k, so the rows of its words start at k mod 4 within a word of four. The generator
keeps U as a row table (rows with equal remainder mod 4 stored together) and, before the columns of class
s = k mod 4 are updated, copies it into the aligned copy of class s, in which word j of component m holds
rows s + 4j to s + 4j + 3.

The columns are visited by class: column 0, then columns 4, 8 to 92, then classes 1, 2 and 3. Column k
of class 0 has 25 - k/4 words, and column k of class s > 0 has 24 - (k - s)/4 words.
Columns with the same number of groups share one loop, and two columns are interleaved by component.
For the tracks, a loop body holds two such pairs and the copy of each class runs without a loop, so
that the loads of one part overlap the FMAs of the part before. A loop that would run once is written
out as straight code, so that it overlaps the code around it. The last group of a column stores through the ``limit`` register. Lanes past the end of a
column still run their FMAs on the next column's words and on zero padding, so they never see anything
but finite values, and their results are not stored.

Memory use
----------

.. list-table::
   :header-rows: 1

   * - Area
     - Hessian words
     - Contents
   * - Working triangle
     - 0 to 1223
     - Reduced Hessian with the gradient row, overwritten by the factor
   * - Guard
     - 1224 to 1237
     - Zero, read by lanes past the end of the last columns
   * - Pose blocks
     - 1238 to 1349
     - Word m of clone k at 1238 + 16 m + k, m = 0 to 6: the 21 entries of the block by columns, then the
       6 gradient entries
   * - Clone table
     - 1350 to 1397
     - Word i of clone k at 1350 + 16 i + k: row i of R_k and position p_i
   * - Feature sums of a group
     - 1398 to 1398 + 3G - 1
     - Word j of lane l at 1398 + G j + l: H_ff, g_f and the activity flag
   * - Feature point of a group
     - 1428 to 1428 + 3G - 1
     - Word j of lane l at 1428 + G j + l: f, then D by rows
   * - Feature factor of a group
     - 1452 to 1452 + 3G - 1
     - Word j of lane l at 1452 + G j + l: (s_0, s_1, s_2, l_0), (l_1, l_2, 0, 0) and (v, 0)
   * - Row table of U
     - 2760 to 2859
     - Row r in word 2760 + 25 (r mod 4) + r div 4, components in values 0 to 3
   * - Aligned copy of U
     - 2860 to 2860 + 4 (25 + ``LANES``) - 1
     - Component m at 2860 + m (25 + ``LANES``), 25 words and ``LANES`` words of zero padding
   * - Prior triangle
     - 1536 to 2759
     - Prior information, never written

The pose blocks are kept in the scratch rows because the row table and the aligned copy for the rank-4
update leave too few words in the free rows. The clone table and the pose blocks are stored by clone, so
that one ``LOAD_LANES`` gives lane l the word of clone k + l.

.. list-table::
   :header-rows: 1

   * - Gradient rows
     - Contents
   * - 0 to 95
     - Prior error e (phases 1 and 2), spill rows of wide kernels (phase 3), the pivot reciprocals s_j
       (phases 6 and 7), spill rows of wide kernels (phase 8)
   * - 96 to 191
     - Sums of Lambda e (phase 2), then the step dx (phases 7 and 8)
   * - 192
     - -1.0 for the back solve, written at the start of phase 7
   * - 192 to 255
     - Spill rows of wide kernels (phases 3 and 8). Slot s of lane l is row G s + l of rows 0 to 95, and
       the later slots follow in the same way in rows 192 to 255.
   * - 193 to 202
     - Factor of one panel (phase 6)
   * - 224 to 255
     - Spill rows of lane-0 kernels

Cycles and ROM size
-------------------

The counts are for the second iteration of the first workload window (``iue_model cycles``), measured by
the model. A phase figure is the number of cycles up to the issue of the ``NAN_CHECK`` that ends the
phase, and the figures of phases 3 and 4 add up the tracks, as the two phases alternate track by track.

.. list-table::
   :header-rows: 1

   * - Phase
     - 4 lanes
     - 8 lanes
     - 10 lanes
   * - 1 Clone table
     - 1,734
     - 1,734
     - 1,734
   * - 2 Prior
     - 38,972
     - 37,901
     - 37,693
   * - 3 Relinearization
     - 237,169
     - 171,849
     - 172,617
   * - 4 Schur update
     - 339,840
     - 217,024
     - 194,304
   * - 5 Pose blocks
     - 2,960
     - 2,960
     - 2,960
   * - 6 Factor (panels and rank-4 update)
     - 160,197
     - 109,765
     - 100,885
   * - 7 Back solve
     - 41,240
     - 41,240
     - 41,240
   * - 8 Recovery and update
     - 88,320
     - 66,368
     - 66,872
   * - Iteration
     - 910,433
     - 648,842
     - 618,306
   * - Target
     - 360,000
     - 180,000
     - 144,000

The programs take 18,749, 17,755, 16,873, 16,643, 13,879, 14,545 and 14,136 words at 4 to 10 lanes. The
run record of the model's cycle counts explains the gap to the target.
