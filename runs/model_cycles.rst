Model cycle counts of the Schur update
======================================

The model counted the cycles of the generated microprogram at 4, 8 and 10 lanes, for the second iteration
of a run (``build/model/iue_selftest``). Only the Schur update is generated, so these counts cover that
phase alone. Even so, the count exceeds the whole-iteration target of 1,440,000 / ``LANES`` at every lane
count.

Runs
----

The program applies the rank-3 update of 64 tracks to the working triangle with random inputs. The outputs
at 4, 8 and 10 lanes were equal bit for bit in every run.

.. list-table::
   :header-rows: 1

   * - Schedule of the column loops
     - 4 lanes
     - 8 lanes
     - 10 lanes
   * - One column a loop body, jobs alternating between two register sets
     - 825,091
     - 510,723
     - 449,091
   * - Up to six groups a loop body
     - 819,459
     - 502,659
     - 441,795
   * - Two columns a loop body, two jobs interleaved by component
     - 644,611
     - 381,955
     - 332,483
   * - Target for the whole iteration
     - 360,000
     - 180,000
     - 144,000

The self-test prints the last row::

    selftest: 8 lanes, code 0, iteration 2 381955 cycles (target 180000), run 763963 cycles
    selftest: 0 triangle values differ between lane counts

Cause
-----

Two limits add up. The first is the mapping of lanes to words. ``LOAD_LANES`` gives the lanes consecutive
words, and ``bc`` carries one value of U for the whole column, so a group can never span two columns.
Each column of W words takes ceil(W / ``LANES``) groups, and a word always costs four FMA slots, padding
included. At 8 lanes the 1,224 words of the triangle take 1,560 word slots, and only 74.6% of the lane
slots do useful work (85.1% at 4 lanes, 68.5% at 10 lanes). With every FMA slot filled, the Schur update
alone would take 149,760 cycles at 8 lanes, which is 83% of the budget for the whole iteration.

The second limit is the issue rate, which is 42% to 44% of cycles. The model rejects any read of an ``rf``
entry while a write to it is in flight, so a register is unusable for the 8 cycles of its reload. A word
of U feeds only four FMAs, and the four word registers cannot hold enough jobs to cover the load latency.
Interleaving two jobs by component raised the rate from about 30% to 42%.

ROM size
--------

The programs take 6,061, 5,620, 3,326, 4,109, 2,258, 2,467 and 2,078 words at 4 to 10 lanes, against an
aim of about 1,500. The four column classes are unrolled, and every run of columns with equal group count
has its own loop body of two columns.

What would close the gap
------------------------

None of these changes has been tried.

- A read of an ``rf`` entry that returns the old value while a load is in flight, which the pipeline
  gives anyway, would let one register hold a word of U until its next word lands. The issue rate could
  then approach the modulo schedule of one job every 12 cycles. This is a change of the model's rejection
  rule, not of the hardware.
- A per-lane column value loaded with the word, instead of ``bc``, would let a group span columns and
  remove most of the 25% idle lane slots at 8 lanes, but it needs three more ``rf`` entries per lane.
- The classes are unrolled because the copy into the aligned layout reads the row table at addresses that
  move by class in steps no address register gives. A row table laid out for a class loop would bring the
  ROM near 1,500 words at 8 and 10 lanes, but the relinearization, factor and solve phases still have to fit
  beside it.

Unchecked
---------

Phases other than the Schur update are not generated, so the count of a full iteration, the per-phase
FMA counts of the other phases and the comparison with the double-precision reference are all missing.
The Schur inputs were random values in the row table of U, not values computed from a scene.
