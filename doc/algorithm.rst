Algorithm and microprogram
==========================

The engine runs one Gauss-Newton iteration of the camera update as a fixed microprogram. The generator
(``model/iue_gen.c``) writes the program for each lane count from 4 to 10, and the model executes it cycle
by cycle. This page gives the order of operations that the generator fixes for engine 2, the memory that
each phase uses and the cycle counts. The instruction set and its timing are given in the engine section
of the specification.

The program computes the complete update: relinearization, feature elimination, prior, factor, solve,
feature recovery and the state update. Its results are equal bit for bit at every lane count, and they
agree with the double-precision reference of the model within FP32 rounding.

Phases
------

One iteration is framed by ``ITER_BEGIN`` and ``ITER_END`` and runs the phases below in order. Phases 3
and 4 run the tracks in groups of G tracks, where G is 4 below 8 lanes and 8 from 8 lanes on. Each phase
ends with ``NAN_CHECK``, whose phase number is the one in the table, so a run that fails with result code
3 reports it.

Before the first iteration the program copies the prior from the packed column layout into the block layout
(Memory use). Row 96 of the prior is neither moved nor read, and a ``NAN_CHECK`` with phase number 2
follows the copy, so a NaN or infinity in the prior fails the run in phase 2 whatever its column. The
program then writes the activity word of every track (Relinearization). Both steps run once a run, ahead of
``ITER_BEGIN``, so the iteration counts below leave them out. The activity words take 624 cycles at 4 to 7
lanes and 408 at 8 to 10.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Lanes work on
   * - 1 Clone table
     - Rotation and position of each clone, prior error e, cleared pose blocks
     - lanes 0 to G - 1, lane l on clones 2l and 2l + 1 of each pass
   * - 2 Prior
     - Working triangle from the prior triangle, gradient row -Lambda e
     - lanes 0 to 3, lane l on the columns 4q + l
   * - 3 Relinearization
     - First pass over a group: feature sums, L_f and v. Then for each track of the group: pose blocks and
       rows of U
     - a track a lane (first pass), a clone a lane (rows of U)
   * - 4 Schur update
     - Rank-3 update of the working triangle with U of one track
     - a stream, a column group a quad of lanes
   * - 5 Pose blocks
     - Sum of the pose blocks and pose gradients into the working triangle
     - lane 0
   * - 6 Factor
     - Cholesky factor with the gradient as a 97th row, in panels of four columns
     - lane 0 (diagonal block), streams (rows below it, trailing update)
   * - 7 Back solve
     - Step dx from the factor and the solved gradient row
     - lanes 0 to 3, lane l on the columns 4q + l
   * - 8 Recovery and update
     - Second relinearization pass, feature corrections, clone update
     - a track a lane (recovery), lane 0 (clone update)

Quaternions are Hamilton quaternions (w, x, y, z), and R(q) turns the camera frame into the world frame.
Clone k has states 6k to 6k + 5: the rotation error dtheta, with R = R^ Exp(dtheta) in the camera frame,
then the position in the world. The prior error of a clone is (dtheta, p - p_m), with dtheta the rotation
from the prior mean to the estimate, whatever the signs of the two quaternions. Phase 1 takes it as
dtheta = 2 sgn(w) vec(q_m^-1 (x) q), where w = (a0 q0 + a1 q1) + (a2 q2 + a3 q3) is the scalar part of
q_m^-1 (x) q for q_m = a. The sign comes from r = w c + 1.5 x 2^23, where c is the lane's reciprocal square
root of w w + 2^-120, and the factor 2r - 3 x 2^23 is exactly -2, 0 or 2. It is 0 only where |w| is below
about 2^-60.8, and it takes the place of the factor 2 on each component. Phase 8 updates each clone
as q <- (q (x) (1, dtheta/2)) / \|q (x) (1, dtheta/2)\| and p <- p + dp, and each active track as
(alpha, beta, rho) <- (alpha, beta, rho) + dF.

Work that is not a sweep over Hessian words runs as kernels. The generator records each piece of it as a
sequence of operations on values, and then gives each value a register, spilling it when the 32 entries
run out. A value loaded from a gradient row that the kernel does not write is reloaded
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
* a spilled value goes with its whole register word to a spill word of each lane, with one
  ``STORE_LANES``, and a value that passes from a load to a store without an FMA goes to one gradient row
  per lane, with one ``STORE_ONE`` per lane.

A value of a word that the kernel does not write is reloaded with its whole word instead of being
spilled. A wide kernel that must free a register weighs the next use of a value it can reload twice as
far away as that of one it would have to spill. Lanes G and above stay idle, so G, and with it every
result, is the same at 4 to 7 lanes and at 8 to 10 lanes. A wide kernel takes its reciprocals and roots
with ``RCP_LANES`` and ``RSQRT_LANES``, so that every lane gets its own.

Order of operations
-------------------

Every value is computed by one lane in an order that does not depend on ``LANES``. For an entry of the
working triangle the order is as follows:

1. the prior value,
2. the update of each track in track order 0 to 63 (three FMAs, below),
3. the pose block of its clone, summed separately over the tracks in track order,
4. the update of each earlier panel of the factor in panel order (four FMAs, below), and then the step of
   its own panel.

In the step of panel p, lane 0 factors the diagonal block (Factor and back solve). Column j = 4p + l is
numbered l within the panel, and M, the inverse of the diagonal block's factor, has M_jj = s_j,
M_jk = -(sum over m = k to j - 1 of L_jm M_mk, in m order) s_j for k < j, and +0 above its diagonal. Each
row r below the block gets L_rj = a_r0 M_j0 + a_r1 M_j1 + a_r2 M_j2 + a_r3 M_j3, four FMAs from +0 in
that order, where a_rk is entry (r, 4p + k) after the earlier panels.

The gradient row (row 96) starts with -(Lambda e). For entry j = 4q + l, lane l forms eight sums from +0.
The four column sums C0 to C3 run over the blocks of column j from its diagonal block to block 23, in block
order, and C_e takes row 4b + e of block b (the diagonal block holds +0 above the diagonal). The four row
sums R0 to R3 run over row j, first in the groups before q in group order and then in its diagonal block,
where they take the columns 4q to j - 1, and R_e takes column 4q' + e of group q'. Lane l then adds them
as -(((C0 + C1) + (C2 + C3)) + ((R0 + R1) + (R2 + R3))).

The update of track t on entry (i, k), where row 96 is the gradient row, is three dependent FMAs::

    a = a - U[i][0] U[k][0]
    a = a - U[i][1] U[k][1]
    a = a - U[i][2] U[k][2]

Here U is the 97 x 3 matrix H_cf L_f^-T of the track, and its row 96 is v = L_f^-1 g_f, so the same three
FMAs give the reduced gradient. The update of a factor panel p on entry (i, k) is the same with the four
columns of the panel, a = a - L_i,4p+m L_k,4p+m for m = 0 to 3.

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
rounds. Every lane loads the track mask as its mask and tests its own clone's bit with the predicate
skewed by lane. It computes the observation again, adds Jc^T Jc and Jc^T r to the pose block of its
clone, and forms the six rows of H_cf, which start at zero so that an unobserved clone gives zero rows.
The forward substitution with L_f turns each row into a row of U, and one store writes the rows of all
lanes into the row table. Row 96 receives v, and the Schur update of the track follows. The pose blocks
are summed in track order because the tracks of a group take their turns in order.

The first pass of phases 3 and 8 keeps an inactive track's values out of every FMA. Before the first
iteration each lane loads the mask of a track and writes 1.0 with all clone bits set (``0x3F80FFFF``) into a
register that starts at +0, predicated on each clone bit 0 to 15 in turn. The result goes to value 3 of the
track's first row, which the interface leaves zero, and is the track's activity word. The first pass loads it
with the track row and runs every FMA of 1 / rho, f and D predicated on it, then loads the track mask for the
observations. An inactive track can therefore hold any values, zero and NaN among them, and its point words
hold stale values that only FMAs predicated on its clone bits read. The activity word never leaves the block,
because the output carries only the third row of each track.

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

Phase 6 factors the panels of four columns j0 = 4p, panels 0 to 22 in a loop and panel 23 after it.
Lane 0 factors the diagonal block, with ``PIVOT_CHECK`` on each pivot d. It writes L_jj = d s_j,
where s_j is the reciprocal square root of the pivot, and +0 above the diagonal, and it solves the
panel's four entries of the gradient row as y_j = (g_j - sum over k = j0 to j - 1 of y_k L_jk, in k order)
s_j. A stream then forms the rows below the block with M (Order of operations), lane l on column j0 + l,
and a second stream applies the trailing update of rank 4 to the groups p + 1 to 23 and to their gradient
entries. The last panel has no rows below its diagonal block and runs without the streams.

Phase 7 runs the column groups q = 23 down to 0, with lane l on column j = 4q + l. Lane l forms four
partial sums P0 to P3 from +0 over the blocks below the diagonal block, in block order, where P_e takes
L_ij dx_i for row i = 4b + e of block b. It adds them as (P0 + P1) + (P2 + P3), subtracts y_j, adds the
diagonal block's terms L_ij dx_i of rows i = 4q + 3 down to j + 1, and takes dx_j = -(sum) s_j.

Schur update
------------

The Schur update of a track and the trailing update of a factor panel run as streams (operation
``STREAM`` in the engine section of the specification). Before the stream of a track, lanes 0 to G - 1
load the rows of U from the row table and gather each component with split stores into the component
copy, in which word 25 k + b holds rows 4b to 4b + 3 of component k and value 0 of word 25 k + 24 holds
row 96.

A stream works on the working triangle in 4 x 4 blocks. Each quad of four lanes takes one column group,
with lane l on column 4q + l, and walks the blocks of the group from its diagonal block to block 23. The
quads take the groups in turn, one quad at 4 to 7 lanes and two from 8 lanes on, so lanes 8 and 9 do no
work in a stream. The rows of U or of the panel reach the lanes through ``bcw``, and the column operands
through split loads. The same stream also updates the gradient row. The micro-operations and their
schedule are given in Model cycle counts of the complete microprogram, section Streamer of engine 2.

Memory use
----------

A column group q holds the 24 - q blocks of columns 4q to 4q + 3, from the diagonal block to block 23.

.. list-table::
   :header-rows: 1

   * - Area
     - Hessian words
     - Contents
   * - Working triangle
     - 0 to 1199
     - Reduced Hessian in 4 x 4 blocks, overwritten by the factor. Word G(q) + 4 (b - q) + l holds rows 4b
       to 4b + 3 of column 4q + l, with G(q) = 96 q - 2 q (q - 1).
   * - Gradient row
     - 1200 to 1223
     - Word 1200 + q: entries 4q to 4q + 3 of row 96, overwritten by the solved gradient row y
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
   * - Inverse of a diagonal block
     - 1480 to 1483
     - Word 1480 + k: column k of M, M_jk in value j
   * - Pivot reciprocals
     - 1484 to 1507
     - Word 1484 + q: s_4q to s_4q+3
   * - Lane masks
     - 1508 and 1509
     - Value l: clone bits 0 to l - 1 (word 1508, phase 2) and clone bit l alone (word 1509, phase 7)
   * - Prior error, then step
     - 1510 to 1533
     - Word 1510 + q: e_4q to e_4q+3 (phases 1 and 2), then dx_4q to dx_4q+3 (phase 7)
   * - Prior triangle
     - 1536 to 2759
     - Prior information in the block layout, copied from the packed layout before the first iteration.
       After the last iteration the factor is packed here and copied to words 0 to 1223 for the output.
   * - Row table of U
     - 2760 to 2856
     - Row r in word 2760 + r, components in values 0 to 2 and +0 in value 3
   * - Component copy of U
     - 2860 to 2934
     - Word 2860 + 25 k + b, from the gather to the end of the track's stream
   * - Spill words
     - 2860 to 3071
     - Spill word w of lane l at 2860 + ``LANES`` w + l, used by wide kernels, which never run during a
       stream

The clone table and the pose blocks are stored by clone, so that one ``LOAD_LANES`` gives lane l the word
of clone k + l.

.. list-table::
   :header-rows: 1

   * - Gradient rows
     - Contents
   * - 0 to 95
     - Spill rows of wide kernels (phases 3 and 8)
   * - 96 to 191
     - The step dx (phases 7 and 8)
   * - 192 to 255
     - Spill rows of wide kernels (phases 3 and 8). Slot s of lane l is row G s + l of rows 0 to 95, and
       the later slots follow in the same way in rows 192 to 255.
   * - 224 to 255
     - Spill rows of lane-0 kernels

Cycles and ROM size
-------------------

The counts are for the second iteration of the first workload window, measured by the model
(``make model-count``). A phase figure is the number of cycles from the end of the phase before up to the
issue of the ``NAN_CHECK`` that ends the phase, and the figures of phases 3 and 4 add up the tracks, as
the two phases alternate track by track. The iteration ends one cycle later with ``ITER_END``.

.. list-table::
   :header-rows: 1

   * - Phase
     - 4 lanes
     - 8 lanes
     - 10 lanes
   * - 1 Clone table
     - 499
     - 332
     - 331
   * - 2 Prior
     - 3,257
     - 3,257
     - 3,257
   * - 3 Relinearization
     - 110,449
     - 58,329
     - 58,345
   * - 4 Schur update
     - 243,392
     - 127,808
     - 127,808
   * - 5 Pose blocks
     - 1,002
     - 1,002
     - 1,002
   * - 6 Factor
     - 47,110
     - 29,364
     - 29,364
   * - 7 Back solve
     - 4,883
     - 4,883
     - 4,883
   * - 8 Recovery and update
     - 38,560
     - 21,000
     - 21,032
   * - Iteration
     - 449,153
     - 245,976
     - 246,023

The programs take 4,051, 4,063, 4,031, 4,042, 4,193, 4,199 and 4,214 words at 4 to 10 lanes
(``make model-engine2``). The Integration notes, section Throughput, compare the iteration with its
target. ``make check-cycles`` runs the generated programs, the programs of ``rtl/iue_ucode_rom.sv`` and any
bench workload logs that you name, and fails where an iteration takes more than 449,627 cycles at 4 lanes,
246,459 at 8 or 246,490 at 10, the figures that release 2.1 stated. ``make check-cycles-bad`` shows that
release 2.2's ROM and its bench log fail it.
