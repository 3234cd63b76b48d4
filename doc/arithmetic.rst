Arithmetic
==========

Every operation of the engine is an FP32 fused multiply-add in a lane (``iue_fma``), or a reciprocal or
reciprocal square root in the shared reciprocal unit (``iue_rcp``). Both units are bit-exact to the C
reference in ``model/iue_fp.c``, which the engine model and the unit testbenches call. The reference uses
integer arithmetic only, so its results do not depend on the host's floating-point unit.

Number format
-------------

Operands and results use the IEEE-754 binary32 encoding. The units read the classes as follows.

.. list-table::
   :header-rows: 1

   * - Exponent field
     - Fraction field
     - Read as
   * - 0
     - any
     - Zero with the sign bit. Subnormal operands are read as zero.
   * - 1 to 254
     - any
     - Normal number
   * - 255
     - 0
     - Infinity with the sign bit
   * - 255
     - not 0
     - NaN

No unit ever returns a subnormal. A NaN result is always the quiet NaN ``0x7FC00000``, whatever NaN came in.

Fused multiply-add
------------------

The FMA computes

.. math::

   r = (-1)^{neg\_product} \cdot a \cdot b + (-1)^{neg\_addend} \cdot c

exactly and rounds it once to 24 significant bits, to nearest with ties to even, as if the exponent were
unbounded. The rounded value then decides the result: at or above 2^128 it becomes an infinity, below 2^-126
it is flushed to a zero, and both take the sign of the exact result. Tininess is therefore judged after
rounding, so an exact value just under 2^-126 that rounds up to 2^-126 is returned as the normal number
``0x00800000``.

Special operands are resolved before the datapath:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - Any operand is a NaN
     - ``0x7FC00000``
   * - Infinity times zero (a zero includes a subnormal)
     - ``0x7FC00000``
   * - Infinite product and infinite addend of opposite signs
     - ``0x7FC00000``
   * - Infinite product otherwise
     - Infinity with the sign of the product
   * - Infinite addend, finite product
     - Infinity with the sign of the addend
   * - Zero product and zero addend
     - -0 if both the signed product and the signed addend are -0, else +0
   * - Zero product, nonzero addend
     - The addend with its sign applied, unchanged
   * - Exact sum of nonzero terms is zero
     - +0

The sign of a zero product is the exclusive OR of the operand signs and ``neg_product``.

FMA pipeline
~~~~~~~~~~~~

The FMA takes its operands from the operand register in the lane. A result written to the operand register
in cycle n is in the result register in cycle n + ``FMA_LATENCY``, with ``FMA_LATENCY`` = 4. The result
register is the last stage of ``iue_fma``.

.. list-table:: ``iue_fma`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``
     - 1
     - in
     - Core clock
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low. It clears the valid and tag pipeline only.
   * - ``in_valid``
     - 1
     - in
     - An operation is in the operand register
   * - ``in_tag``
     - ``TAG_WIDTH``
     - in
     - Destination tag, returned with the result
   * - ``in_a``, ``in_b``, ``in_c``
     - 32
     - in
     - Operands
   * - ``in_neg_product``, ``in_neg_addend``
     - 1
     - in
     - Negate the product, negate the addend
   * - ``out_valid``
     - 1
     - out
     - The result register holds a result
   * - ``out_tag``
     - ``TAG_WIDTH``
     - out
     - Tag of that result
   * - ``out_result``
     - 32
     - out
     - Rounded result

A new operation can enter every cycle. Each datapath register loads only when its stage holds a valid
operation, so an idle lane does not toggle the datapath. Synthesis can turn these enables into clock gates.
Datapath registers have no reset, so ``out_result`` is undefined until the first result arrives. Read it only
with ``out_valid``.

The datapath works on a window of 76 bits. The exact product of the two 24-bit significands lies in bits 48:1.
The addend is placed 26 bits above the product and shifted right by the exponent difference, up to 75 places.
Addend bits that fall below the window are ORed into bit 0, which the product never uses, so the sum is odd
whenever bits were lost and can never sit on a rounding boundary. When the addend is so much larger that it
would need a left shift, it stays at shift 0 and the window exponent is taken from the addend. The product then
lies below a quarter of the addend's last place, where any nonzero value rounds the same way.

.. list-table:: FMA stages
   :header-rows: 1

   * - Stage
     - Registers
     - Work
   * - Multiply
     - ``mul_*``
     - Unpack, resolve special operands, 24 x 24 product, align the addend
   * - Add
     - ``add_*``
     - Add or subtract in one compound adder, take the magnitude and the sign
   * - Normalize
     - ``norm_*``
     - Count leading zeros, shift by the count rounded down to a multiple of 8
   * - Round
     - ``out_result``
     - Shift by the rest of the count (0 to 7 places), form the round and sticky bits and the exponent, round
       to nearest even, saturate or flush, select the special result

A negative difference is taken as the complement of the sum without carry-in, so the adder needs no second
carry chain for the negation.

The normalize stage registers the whole coarsely shifted window (``norm_window``) and the leading zero count
(``norm_shift``) rather than a finished significand. The last three shift levels, the 51-bit sticky OR and the
exponent subtraction are done in the round stage, to balance the two stages.

Reciprocal and reciprocal square root
-------------------------------------

``iue_rcp`` returns ``1/x`` or ``1/sqrt(x)``. It follows architecture A of "From math to silicon: a DSP block
on FPGA" (section "Architecture A"): the operand is normalized, a table with linear interpolation gives a
first value, and one Newton step in fixed point follows. The result is rounded once to FP32, to nearest with
ties to even.

Normalization
~~~~~~~~~~~~~

The significand m (with its hidden bit, in [1, 2)) is turned into u in [1/4, 1) with 25 fraction bits, by a
shift that keeps the remaining power of two even for the square root:

.. list-table::
   :header-rows: 1

   * - Function
     - Biased exponent e of x
     - u
     - Result exponent field, before rounding
   * - Reciprocal
     - any
     - m/2, in [1/2, 1)
     - 253 - e
   * - Reciprocal square root
     - even
     - m/2, in [1/2, 1)
     - 190 - (e + 1)/2, rounded down
   * - Reciprocal square root
     - odd
     - m/4, in [1/4, 1/2)
     - 190 - (e + 1)/2, rounded down

The reciprocal always shifts by one place, as the square root does for an even biased exponent, so only the
upper 256 of the 384 table entries serve it. When the Newton result y reaches 2 or more, by value or by rounding, the exponent
field is one higher. A reciprocal whose exponent field comes out at 0 or below is flushed to a zero of the
operand's sign. This happens for operands at or above 2^126, except exactly 2^126.

Table and Newton step
~~~~~~~~~~~~~~~~~~~~~

Let U be u in units of 2^-25 (25 bits). Bits 24:16 of U address the table (addresses 128 to 511, so 384
entries), and bits 15:4 are the interpolation fraction f. The four lowest bits take no part in the table
lookup, only in the Newton step. The values are computed with the widths below, where every shift to the right
rounds toward minus infinity.

.. list-table::
   :header-rows: 1

   * - Value
     - Definition
     - Format
   * - Table base b
     - 1/sqrt(u) fitted per segment
     - 18 bits unsigned, 17 fraction bits
   * - Table slope k
     - Drop of r over one segment
     - 10 bits unsigned, 17 fraction bits
   * - r
     - b - ((k f + 2048) >> 12)
     - 18 bits, 17 fraction bits, close to 1/sqrt(u)
   * - s
     - r^2
     - 36 bits, 34 fraction bits
   * - d
     - -((U (s >> 4)) >> 23), low 18 bits as two's complement
     - 18 bits signed, 32 fraction bits, equal to 1 - u s
   * - Seed z
     - s for the reciprocal, r for the square root
     - 36 bits, 34 fraction bits
   * - t
     - ((z >> 8) d) >> 18
     - 28 bits signed, 40 fraction bits
   * - y
     - z + t for the reciprocal, z + (t >> 1) for the square root
     - 42 bits, 40 fraction bits, in [1, 4)

The Newton step is y = s (1 + d) for the reciprocal and y = r (1 + d/2) for the square root. Both use the same
correction d, because u s is close to 1 in either case. The magnitude of d is at most 64,162 units of 2^-32
over all inputs, well inside the 18 bits that hold it exactly. y is rounded to 24 bits at bit 17 if it is 2 or
more and at bit 16 otherwise.

The table is written by ``scripts/gen_rcp_table.py``, which generates both ``rtl/iue_rcp_table.sv`` and
``model/iue_rcp_table.h``. For each segment it tries the three slopes next to the chord and centres the error
band with the base, which leaves an interpolation error of at most 1.57 units of 2^-17. Never edit the
generated files. Run the script instead and commit all three files together.

Accuracy
~~~~~~~~

Every significand was checked for both exponent parities against an extended-precision reference. The error
is measured in units in the last place of the exact result.

.. list-table::
   :header-rows: 1

   * - Function and range of u
     - Worst error (ulp)
     - Results not correctly rounded
   * - Reciprocal, [1/2, 1)
     - 0.5078
     - 23,299 of 8,388,608
   * - Reciprocal square root, [1/4, 1/2)
     - 0.5029
     - 10,258 of 8,388,608
   * - Reciprocal square root, [1/2, 1)
     - 0.5031
     - 10,290 of 8,388,608

Every result lies within 1 ulp of the exact value. The residue above 0.5 ulp comes mostly from cutting s to 30
fraction bits in the estimate of d. Note that the units are faithful, not correctly rounded, so a reference
that rounds the exact value will differ in the last bit for the cases counted above.

Special operands
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Operand
     - ``rcp``
     - ``rsqrt``
   * - NaN
     - ``0x7FC00000``
     - ``0x7FC00000``
   * - +0 or positive subnormal
     - +infinity
     - +infinity
   * - -0 or negative subnormal
     - -infinity
     - -infinity
   * - +infinity
     - +0
     - +0
   * - -infinity
     - -0
     - ``0x7FC00000``
   * - Negative normal
     - Negative result
     - ``0x7FC00000``

Reciprocal pipeline
~~~~~~~~~~~~~~~~~~~

The unit accepts one operand per cycle. An operand in the operand register in cycle n gives its result in the
result register in cycle n + ``RCP_LATENCY``, with ``RCP_LATENCY`` = 6.

.. list-table:: ``iue_rcp`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``
     - 1
     - in
     - Core clock
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low. It clears the valid and tag pipeline only.
   * - ``in_valid``
     - 1
     - in
     - An operand is in the operand register
   * - ``in_tag``
     - ``TAG_WIDTH``
     - in
     - Tag, returned with the result
   * - ``in_rsqrt``
     - 1
     - in
     - 1 for the reciprocal square root, 0 for the reciprocal
   * - ``in_operand``
     - 32
     - in
     - Operand
   * - ``out_valid``
     - 1
     - out
     - The result register holds a result
   * - ``out_tag``
     - ``TAG_WIDTH``
     - out
     - Tag of that result
   * - ``out_result``
     - 32
     - out
     - Result

.. list-table:: Reciprocal stages
   :header-rows: 1

   * - Stage
     - Registers
     - Work
   * - Lookup
     - ``lookup_*``
     - Classify, normalize, read the table
   * - Interpolate
     - ``interp_*``
     - r from base, slope and fraction
   * - Square
     - ``square_*``
     - s = r^2
   * - Correct
     - ``correct_*``
     - d = 1 - u s, select the seed
   * - Newton
     - ``newton_*``
     - Product of seed and d
   * - Round
     - ``out_result``
     - Add, round, flush, select the special result

Timing
------

Both units were synthesized alone for the slow corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT cells,
a 937.5 ps clock, 28 ps of uncertainty and operands arriving 60 ps after the clock edge, as from the operand
register. The table gives the latest arrival into each stage's registers, as a share of the time at which the
register needs its data. "Fastest" is a build for the shortest period, which shows the depth of each stage.
At the real clock, synthesis trades the spare time for smaller cells, which fills every stage to its budget.

.. list-table::
   :header-rows: 1

   * - Unit
     - Stage
     - Fastest build (ps)
     - Share of budget
   * - FMA
     - Multiply
     - 636
     - 72%
   * - FMA
     - Add
     - 565
     - 64%
   * - FMA
     - Normalize
     - 546
     - 61%
   * - FMA
     - Round
     - 629
     - 72%
   * - Reciprocal
     - Lookup
     - 727
     - 83%
   * - Reciprocal
     - Interpolate
     - 659
     - 74%
   * - Reciprocal
     - Square
     - 701
     - 78%
   * - Reciprocal
     - Correct
     - 716
     - 80%
   * - Reciprocal
     - Newton
     - 693
     - 78%
   * - Reciprocal
     - Round
     - 762
     - 85%

These figures rest on wire estimates before placement. A figure that is not on the critical path of its build
can move by several percent when synthesis takes the gates in another order. The FMA has about 4,100 cells
(481 registers) and the reciprocal unit about 5,400 cells (443 registers) at the real clock. Split into three
stages, the same FMA logic would take about 800 ps a stage against the 880 ps available, which leaves too little
for placement and wiring, so four stages are used.

Verification
------------

``make unit`` builds and runs the unit tests and ends with a line of the form ``N passed, N failed``. It fails
if any test fails or cannot run.

.. list-table::
   :header-rows: 1

   * - Test
     - Content
   * - ``model``
     - The C reference FMA against the host's fused multiply-add on 4,000,000 random operand sets, where both
       define the same result (normal operands, results of 2^-125 or more). The accuracy sweep of both
       functions over every significand and both exponent parities, with the bounds on d and y.
   * - ``table``
     - The committed table files against a fresh run of the generator
   * - ``fma``
     - The RTL against the C reference, 108,015 directed operand sets and 4,000,000 random ones, with idle
       cycles between operations. Valid, tag and latency are checked every cycle.
   * - ``rcp``
     - The RTL against the C reference for special operands, every table address at both segment ends and
       the middle, every significand for both exponent parities of the square root and for the reciprocal,
       and 2,000,000 random operands

The directed FMA set contains every combination of 30 edge values (zeros of both signs, subnormals, the
smallest and largest normals, infinities and NaNs among them) with all four negation settings, and named
cases for exact cancellation, ties to even, overflow by rounding, flushing and huge alignment shifts. The
random FMA operands are weighted toward close exponents, ties, exact cancellation, format edges, the overflow
and flush thresholds, and shifts at both ends of the window.

Set ``UNIT_RTL`` to another folder to run the same tests on a modified copy of the RTL, and
``UNIT_FMA_VECTORS`` or ``UNIT_RCP_VECTORS`` to change the number of random operands.
