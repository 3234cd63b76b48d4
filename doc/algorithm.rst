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
and 4 alternate, one track after the other. Each phase ends with ``NAN_CHECK``, whose phase number is the
one in the table, so a run that fails with result code 3 reports it.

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
     - Observations of one track, feature sums, L_f, rows of U and v
     - lane 0, rows of U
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
     - lane 0

Work that is not a sweep over Hessian words runs in lane 0 alone. The generator records each piece of it
as a kernel, a sequence of operations on values, and then gives each value a register of lane 0, spilling
to gradient scratch rows 224 to 255 when the 16 entries run out. A value loaded from a gradient row that
the kernel does not write is reloaded from that row instead of being spilled. Lane 0 is selected with ``LIMIT_SET`` to 1 and ``LOAD_ONE`` and
``STORE_ONE`` through ``ar[0]``. The scheduler then places every instruction as early as its operands
allow.

Order of operations
-------------------

Every value is computed by one lane in an order that does not depend on ``LANES``. For an entry of the
working triangle the order is as follows:

1. the prior value,
2. the update of each track in track order 0 to 63 (three FMAs, below),
3. the pose block of its clone, summed separately over the tracks in track order,
4. the update of each earlier panel of the factor (four FMAs) and then the updates inside its own panel.

The gradient row (row 96) starts with -(Lambda e), whose sum runs over the columns of the prior triangle
in order 0 to 95, with the diagonal term of column j first among the terms of column j. Rows 97 to 99 are
padding, zero in the prior, and stay zero.

The update of track t on entry (i, k), where row 96 is the gradient row, is three dependent FMAs::

    a = a - U[i][0] U[k][0]
    a = a - U[i][1] U[k][1]
    a = a - U[i][2] U[k][2]

Here U is the 97 x 3 matrix H_cf L_f^-T of the track, and its row 96 is v = L_f^-1 g_f, so the same three
FMAs give the reduced gradient.

Relinearization
---------------

Phase 3 loads the anchor and the inverse-depth parameters of the track, computes the world point
f = p_a + R_a (alpha, beta, 1) / rho and the 3 x 3 Jacobian D of f, and then runs the 16 clones in order.
For each clone every FMA is predicated on the clone bit of the track mask. The Jacobians use the closed
form of Jh [c]x, so the rotation part of Jc is::

    [ h_x h_y    -(1 + h_x^2)   h_y  ]
    [ 1 + h_y^2  -h_x h_y       -h_x ]

The position part is -Jh R_k^T and the feature part is Jh R_k^T D. The reciprocal 1/c_z goes through
``BC_LANE``, ``RCP`` and a copy into lane 0.

The sums H_ff, g_f and the pose blocks are updated in place, so that an FMA skipped by the predicate
leaves them unchanged. The rows of H_cf start at zero and are then updated in place, so an unobserved
clone gives zero rows. The rows go into the row table of U (values 0 to 2 of each word) and g_f into its
row 96. After the clones, lane 0 factors H_ff with three ``FEATURE_PIVOT_CHECK``, and the lanes then turn
every row of the table into a row of U by the forward substitution with L_f, one row a lane.

A track with a zero mask has H_ff = 0. To avoid a failing check, the generator adds 1 - a to each
diagonal entry, where a is an activity flag set to 1.0 by any observing clone. The factor is then the
identity and U and v are zero. In phase 8 the same flag, multiplied by the FP32 value with bits
``0x3F80FFFF``, is loaded as the lane mask, so the feature update of an inactive track is skipped and its
track row is written back bit for bit.

Recovery repeats phase 3 without the pose blocks and rows of H_cf, and with the residual r - Jc dx_k in
place of r. The feature correction is then dF = L_f^-T L_f^-1 (g_f - H_cf^T dx), and the factor L_f is
recomputed from the same operations, so its values are identical.

Factor and back solve
---------------------

Phase 6 factors four columns j0 = 4p at a time. Lane 0 factors the 4 x 4 diagonal block, with
``PIVOT_CHECK`` on each pivot, and then scales the rows below it in groups of four. Row r of a group lies
in word q or q + 1 of each panel column at a position that does not depend on p, so one loop body serves
every panel. The diagonal entry receives d s_j, the square root of the pivot, and s_j goes to gradient row
j. The four columns are written into the row table as four components of U, rows above the panel are
cleared, and the Schur update with rank 4 applies the trailing update to the whole triangle. Entries of
columns up to j0 + 3 meet zero rows of U and keep their values.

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
Columns with the same number of groups share one loop, and two columns are interleaved by component in
each loop body. The last group of a column stores through the ``limit`` register. Lanes past the end of a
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
     - Clone k in 7 words from 1238 + 7k: the 21 entries of the block by columns, then the 6 gradient
       entries
   * - Clone table
     - 1350 to 1397
     - Clone k in 3 words from 1350 + 3k: row i of R_k and position p_i in word i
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
update leave too few words in the free rows.

.. list-table::
   :header-rows: 1

   * - Gradient rows
     - Contents
   * - 0 to 95
     - Prior error e (phases 1 and 2), then the pivot reciprocals s_j (phases 6 and 7)
   * - 96 to 191
     - Sums of Lambda e (phase 2), then the step dx (phases 7 and 8)
   * - 192
     - -1.0 for the back solve
   * - 193 to 223
     - World point, D, feature sums and factor of one track, or the factor of one panel
   * - 224 to 255
     - Spill rows of lane 0

Cycles and ROM size
-------------------

The counts are for the second iteration of the first workload window (``iue_model cycles``), measured by
the model. The phase figures come from the same window with the program cut after each phase.

.. list-table::
   :header-rows: 1

   * - Phase
     - 4 lanes
     - 8 lanes
     - 10 lanes
   * - 1 Clone table
     - 2,887
     - 2,887
     - 2,887
   * - 2 Prior
     - 80,717
     - 79,340
     - 79,072
   * - 3 Relinearization
     - 789,188
     - 759,364
     - 751,748
   * - 4 Schur update
     - 670,528
     - 394,560
     - 342,592
   * - 5 Pose blocks
     - 5,261
     - 5,261
     - 5,261
   * - 6 Factor (panels and rank-4 update)
     - 402,739
     - 258,835
     - 230,611
   * - 7 Back solve
     - 54,009
     - 54,009
     - 54,009
   * - 8 Recovery and update
     - 477,480
     - 477,480
     - 477,480
   * - Iteration
     - 2,482,809
     - 2,031,736
     - 1,943,660
   * - Target
     - 360,000
     - 180,000
     - 144,000

The programs take 17,422, 16,503, 12,040, 14,591, 9,994, 10,710 and 9,929 words at 4 to 10 lanes. The
run record of the model's cycle counts explains the gap to the target.
