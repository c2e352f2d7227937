.. ============================================================================
.. arithmetic.rst : bit-exact definition of the engine's operators
.. ============================================================================

3 Arithmetic
============

Every arithmetic result of the engine comes from five FP32 operators and two
format conversions. The reference model (``model/tmb_fp.py``) and the RTL
compute each of them to the bit, as defined in this section. Add, subtract and
multiply are IEEE 754 binary32 operations with subnormals flushed. The
exponential and the reciprocal are not correctly rounded. They are defined by
the integer algorithms of sections 3.4 and 3.5, whose tables are generated
from the model by ``model/gen_tables.py``.

3.1 Formats
-----------

An FP32 value has a sign s, an 8-bit biased exponent E and a 23-bit fraction
F. A BF16 value is the upper 16 bits of an FP32 value. The operators read
their operands by the classes in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fields
     - Operand class
   * - E = 0
     - zero of sign s, whatever F holds
   * - 1 <= E <= 254
     - normal, (-1)^s x (1 + F / 2^23) x 2^(E - 127)
   * - E = 255, F = 0
     - infinity of sign s
   * - E = 255, F /= 0
     - NaN, whatever s and F hold

A BF16 input is widened to FP32 exactly, by appending 16 zero bits. An FP32
result is narrowed to BF16 by rounding to nearest even at bit 16. The upper
half is incremented when the lower half exceeds 0x8000, or equals it and bit
16 is set. A carry into the exponent gives the next binade, or infinity from
the largest finite values. An FP32 zero or subnormal narrows to a BF16 zero
of its sign, and every NaN narrows to 0x7FC0.

3.2 Add, subtract and multiply
------------------------------

For operands that are both finite and not both zero, the exact sum,
difference or product is rounded to a 24-bit significand, nearest even, with
an unbounded exponent range. The biased exponent of the rounded value then
decides the result.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Biased exponent after rounding
     - Result
   * - 255 or more
     - infinity of the exact result's sign
   * - 1 to 254
     - the rounded value
   * - 0 or less
     - zero of the exact result's sign

A value that rounds up to 2^-126 is therefore kept. Subtraction is addition
with the sign of b inverted, so ``a - b`` and ``a + (-b)`` agree in every bit.
The special cases follow IEEE 754 with the flushed operands.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Result
   * - any NaN operand, inf - inf, 0 x inf
     - 0x7FC00000
   * - sum with one infinite operand, or two of the same sign
     - that infinity
   * - product with an infinite operand
     - infinity, sign s_a XOR s_b
   * - product with a zero operand
     - zero, sign s_a XOR s_b
   * - sum of two zeros
     - -0 if both are -0, else +0
   * - sum of a zero and a normal x
     - x
   * - sum of x and -x
     - +0

3.3 Operators
-------------

The operators are pipelines without reset. Each takes its operands into
combinational logic ahead of its first register, and its result leaves from a
register. The input ``en`` enables every register of
the operator, so that a low ``en`` holds the whole pipeline. The operators are
listed in the following table, with the latency in clock edges from the
operands to the result (``tmb_pkg``).

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - Module
     - Ports
     - Latency
     - Parameter
   * - ``tmb_fp_mul``
     - a, b, y
     - 2
     - B_BF16
   * - ``tmb_fp_add``
     - a, b, sub, y
     - 2
     -
   * - ``tmb_fp_exp``
     - a, y
     - 4
     - A_BF16
   * - ``tmb_fp_recip``
     - a, y
     - 3
     -

The ports a, b and y are 32 bits wide, and every operator also has the inputs
``clk`` and ``en``. With ``sub`` = 1 the adder returns a - b. With B_BF16 = 1
the multiplier ignores b[15:0] and uses a 24 x 8 significand product, and with
A_BF16 = 1 the exponential ignores a[15:0]. Either variant returns exactly
the result of the FP32 variant on the operand with those bits cleared. A state
loop of the lane (a multiply followed by an add) thus holds exactly four
registers.

The pipeline stages are arranged as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Module
     - Stage 1
     - Stage 2
     - Stage 3
     - Stage 4
   * - ``tmb_fp_mul``
     - classes, exponent sum, significand product
     - normalize, round, pack
     -
     -
   * - ``tmb_fp_add``
     - classes, swap by magnitude, align, add or subtract
     - leading-zero count, normalize, round, pack
     -
     -
   * - ``tmb_fp_exp``
     - specials, product with log2(e)
     - shift to fixed point, table, square
     - quadratic sum and rounding
     - exponent range, pack
   * - ``tmb_fp_recip``
     - specials, table, square
     - quadratic sum and rounding
     - pack
     -

3.4 Exponential
---------------

The exponential computes exp(x) as 2^t with t = x log2(e). The product is
formed in fixed point with 28 fraction bits and split into an integer n and a
fraction f, and 2^f is a quadratic of 64 intervals. The special cases are
taken first.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Operand
     - Result
   * - NaN
     - 0x7FC00000
   * - +inf, or positive with E >= 134 (x >= 128)
     - +inf (0x7F800000)
   * - -inf, or negative with E >= 134 (x <= -128)
     - +0
   * - zero (E = 0)
     - 1.0 (0x3F800000)

Any other operand (1 <= E <= 133) is computed in integers as follows.

1. M = 2^23 + F, and P = M x L with L = 0x171547653, which is
   round(2^32 / ln 2).
2. T = floor(P / 2^(154 - E)). This is the magnitude of t, truncated to 28 fraction bits.
3. For a negative operand T is replaced by -T - 1, the one's complement.
   This moves t by at most 2^-28 and keeps exp of a tiny negative operand at
   1.0.
4. n = floor(T / 2^28) and f = T - n x 2^28, so that 0 <= f < 2^28.
5. The interval is i = floor(f / 2^22), and the rest is R = f mod 2^22. The
   linear term uses R1 = floor(R / 4) (20 bits) and the square term
   R2 = floor(R / 256) (14 bits).
6. S = C0[i] x 2^26 + C1[i] x R1 x 2^5 + C2[i] x R2^2 + 2^30, and
   m = floor(S / 2^31).
7. If m >= 2^24, then m = floor(m / 2) and n = n + 1.
8. B = n + 127. The result is +inf if B >= 255, +0 if B <= 0, and otherwise
   has sign 0, exponent B and fraction m mod 2^23.

The table entries are C0 = c0 x 2^28 (29 bits), C1 = c1 x 2^23 (24 bits)
and C2 = c2 x 2^14 (13 bits), all positive, where c0 + c1 r + c2 r^2
approximates 2^(i / 64 + r) for 0 <= r < 1/64 (section 3.6). The sum S is
taken whole and truncated once, so the hardware adds the two products and C0
in one carry-save tree.

3.5 Reciprocal
--------------

The reciprocal computes 1 / x from the significand 1 + F / 2^23 by a
quadratic of 128 intervals for 2 / m, whose value lies between 1 and 2. The
special cases are taken first.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Operand
     - Result
   * - NaN
     - 0x7FC00000
   * - infinity of sign s
     - zero of sign s
   * - zero of sign s (E = 0)
     - infinity of sign s
   * - F = 0, E <= 253
     - sign s, exponent 254 - E, fraction 0 (exact)
   * - F = 0, E = 254
     - zero of sign s

Any other operand is computed in integers as follows.

1. The interval is i = floor(F / 2^16), and the rest is R = F mod 2^16. The
   square term uses R2 = floor(R / 4) (14 bits).
2. S = C0[i] x 2^26 - C1[i] x R x 2^7 + C2[i] x R2^2 + 2^30, and
   m = floor(S / 2^31). The table generator checks that m < 2^24 for every
   fraction, so m needs no clamp.
3. B = 253 - E. The result is zero of sign s if B <= 0, and otherwise has
   sign s, exponent B and fraction m mod 2^23.

The table entries are C0 = c0 x 2^28 (29 bits), C1 = -c1 x 2^24 (25 bits)
and C2 = c2 x 2^12 (13 bits), all positive, where c0 + c1 r + c2 r^2
approximates 2 / (1 + i / 128 + r) for 0 <= r < 1/128. Note that c1 is
negative and the table holds its magnitude.

3.6 Coefficient tables
----------------------

Each interval [u0, u0 + h) of a function g gets its own coefficients, fitted
in decimal arithmetic of 50 significant digits so that every machine builds
the same table. Each coefficient is rounded to its fixed-point step, half away
from zero, before the next one is fitted.

1. c2 is the second divided difference of g at the three Chebyshev nodes
   r = h/2 (1 - sqrt(3)/2), h/2 and h/2 (1 + sqrt(3)/2).
2. c1 is the slope of g(u0 + r) - c2 r^2 between the two Chebyshev nodes
   r = h/2 (1 - sqrt(2)/2) and h/2 (1 + sqrt(2)/2).
3. c0 is the middle of the range of g(u0 + r) - c1 r1 - c2 r2^2, taken over
   r = k h / 32 for k = 0 to 32, with r1 in {r, max(r - d1, 0)} and r2 in
   {r, max(r - d2, 0)}.

The steps d1 and d2 are those by which the hardware truncates the operands of
the linear and square terms. Including them centres the error of the
truncated evaluation. The values are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Table
     - g(u)
     - d1
     - d2
   * - exp, 64 entries
     - 2^u
     - 2^-26
     - 2^-20
   * - reciprocal, 128 entries
     - 2 / u
     - 0
     - 2^-21

The tables are written into ``rtl/tmb_fp_exp_table.sv`` and
``rtl/tmb_fp_recip_table.sv`` by ``model/gen_tables.py``. The first and last
exp entries are (268435462, 5814471, 3957) and (531087757, 11503672, 7829),
and the first and last reciprocal entries are (536870896, 33553172, 8097)
and (269488143, 8454448, 1030).

3.7 Accuracy
------------

The error of the exponential and the reciprocal was measured by
``tests/units/check_fp_model.py`` against exact values, in units of the last
place (ulp) of the exact result's binade. Operands whose exact result is
infinite or below 2^-126 are left out. The random sample of the exponential
is 100,000 uniform 32-bit patterns and 100,000 operands with E from 100 to
133, and that of the reciprocal is 200,000 uniform 32-bit patterns. Each
sample is drawn from seed 1 of Python's generator. The results are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Operator
     - Operands
     - Measured
     - Largest error
     - Mean error
   * - exp
     - every BF16 value
     - 33,889
     - 0.826 ulp
     - 0.064 ulp
   * - exp
     - random FP32
     - 149,716
     - 0.852 ulp
     - 0.206 ulp
   * - reciprocal
     - every BF16 value
     - 64,514
     - 0.710 ulp
     - 0.266 ulp
   * - reciprocal
     - random FP32
     - 196,847
     - 0.953 ulp
     - 0.253 ulp
   * - reciprocal
     - every fraction F
     - 8,388,607
     - 0.969 ulp
     - 0.254 ulp

The significand of a reciprocal depends on F alone, so the row of every
fraction is the error over every normal operand whose result is normal. Both
operators are thus faithful on every measured operand. The same script
checks add, subtract and multiply against IEEE FP32 with flushing on 100,000
random pairs each, and the narrowing to BF16 against the nearest BF16 value on
100,000 random operands.
