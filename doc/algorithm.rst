Algorithm and microprogram
==========================

The engine runs one Gauss-Newton iteration of the camera update as a fixed microprogram. The generator
(``model/iue_gen.c``) writes the program for each lane count from 4 to 10, and the model executes it cycle
by cycle. This page gives the order of operations that the generator fixes, the memory that each phase
uses, and the state of the program. The instruction set and its timing are given in the engine section of
the specification.

The microprogram is incomplete. Only the Schur update of the working triangle is generated, so the
program in ``rtl/iue_ucode_rom.sv`` does not yet compute the camera update and cannot be checked against
the double-precision reference. You can use it to exercise the sequencer, the lanes, the crossbar and the
Hessian banks, and the model gives the same results at every lane count.

Phases
------

One iteration is framed by ``ITER_BEGIN`` and ``ITER_END`` and runs the phases below. The iteration loop
takes its count from the ``ITERATIONS`` register.

.. list-table::
   :header-rows: 1

   * - Phase
     - Lanes work on
     - State
   * - 1 Clone table (rotation and position of each clone, prior error)
     - clones
     - not generated
   * - 2 Prior: working triangle from the prior, gradient row from the prior error
     - Hessian words
     - not generated
   * - 3 Relinearization, first pass (feature blocks, their factor and reduced gradient)
     - tracks
     - not generated
   * - 4 Relinearization, second pass (rows of U and the pose blocks of one track)
     - clones
     - not generated
   * - 5 Schur update of the working triangle, one track after the other
     - Hessian words
     - generated
   * - 6 Cholesky factor with the gradient as a 97th row
     - Hessian words
     - not generated
   * - 7 Back solve
     - columns
     - not generated
   * - 8 Feature recovery and state update
     - tracks and clones
     - not generated

Order of operations
-------------------

Every Hessian entry is computed by one lane in an order that does not depend on ``LANES``. For an entry
of the working triangle the order is: the prior value, then the update of each track in track order 0 to
63, then the sum of the pose blocks, which is accumulated separately in track order.

The update of track t on entry (i, k) of the triangle, where row 96 is the gradient row, is three
dependent FMAs::

    a = a - U[i][0] U[k][0]
    a = a - U[i][1] U[k][1]
    a = a - U[i][2] U[k][2]

Here U is the 97 x 3 matrix H_cf L_f^-T of the track, and its row 96 is v = L_f^-1 g_f, so the same three
FMAs give the reduced gradient. Padding entries of a column meet rows 97 to 99 of U, which are zero, so
they stay zero.

Schur update
~~~~~~~~~~~~

Lanes work on consecutive words of one column, because ``LOAD_LANES`` gives lane l the word at
``ar + offset + l``. A group is up to ``LANES`` such words, and each column takes ceil(W / LANES) groups for
its W words. ``bc`` carries U[k][m] for the column, read by ``LOAD_BC``, and each lane takes U[i][m] for the
rows of its word from an aligned copy of U.

Column k starts at row k, so the rows of its words start at k mod 4 within a word of four. The generator
keeps U as a row table (rows with equal remainder mod 4 stored together) and, before the columns of class
s = k mod 4 are updated, copies it into the aligned copy of class s, in which word j of component m holds
rows s + 4j to s + 4j + 3. Only one aligned copy is held at a time, which keeps the scratch area within
its 312 words.

The columns of a track are visited by class: column 0, then columns 4, 8 to 92, then classes 1, 2 and 3.
The order of columns does not change any result, because every entry receives exactly one update per
track. Within a class the number of words falls by one from each column to the next, so the column start
advances by a step that falls by 4, which ``AR_ADD_REG`` provides. Columns with the same number of groups
share one loop, and two columns are interleaved by component in each loop body, so that the load of one
job's next component overlaps the FMAs of the other job.

The last group of a column stores through the ``limit`` register. Lanes past the end of a column still
run their FMAs on the next column's words and on zero padding, so they never see anything but finite
values, and their results are not stored. The guard words after the triangle and the copy padding are
cleared once at the start of the run.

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
   * - Row table of U
     - 2760 to 2859
     - Row r in word 2760 + 25 (r mod 4) + r div 4, components in values 0 to 2
   * - Aligned copy of U
     - 2860 to 2860 + 3 (25 + ``LANES``) - 1
     - Component m at 2860 + m (25 + ``LANES``), 25 words and ``LANES`` words of zero padding
   * - Prior triangle
     - 1536 to 2759
     - Prior information, never written

FMA counts and cycles
---------------------

The figures are for an iteration of the generated program with every track observed by all 16 clones,
measured by the model.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Groups per track
     - FMA slots per track
     - Cycles per track
     - Iteration
     - Target
   * - 4
     - 342
     - 4,440
     - 10,072
     - 644,611
     - 360,000
   * - 8
     - 195
     - 2,532
     - 5,968
     - 381,955
     - 180,000
   * - 10
     - 170
     - 2,184
     - 5,195
     - 332,483
     - 144,000

The FMA slots count 12 for each group and 12 for each group of the copy into the aligned layout. The run
record of the model's cycle counts explains why the Schur update alone exceeds the target.
