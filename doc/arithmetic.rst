HOMER-AME arithmetic
====================

Every value in an arc lane is an IEEE 754 binary32 word, and five units do
all of the lane's arithmetic: ``fp_add``, ``fp_mul``, ``fp_recip``,
``fp_sqrt`` and ``fp_compare``. Their results are defined bit for bit by the
Python reference model (``model/homer_ame_model.py``), which this section
describes. The RTL and the testbenches are verified against that model, so
any change to a rule below is a change to the model first.

The reciprocal and the square root are not correctly rounded. They start
from a 7-bit seed table, take two Newton steps in fixed point and round once,
and every width and truncation on the way is part of the definition. Over
every fraction their error stays below 0.59 units in the last place.

Number format
-------------

A word is {s, e, f}, with the sign s in bit 31, the exponent field e in bits
30 to 23 and the fraction f in bits 22 to 0. For a normal word, m = 2^23 + f
and the value is m x 2^(e - 150).

.. list-table::
   :header-rows: 1

   * - Field values
     - Read as
   * - e = 0, any f
     - zero of sign s (subnormal inputs are flushed)
   * - 1 <= e <= 254
     - normal number
   * - e = 255, f = 0
     - infinity of sign s
   * - e = 255, f != 0
     - NaN

The only NaN that a unit produces is 0x7FC00000. A result is rounded to 24
significant bits, to nearest with ties to even, as if the exponent range were
unbounded. After rounding, a result whose biased exponent is 0 or less becomes
zero of its sign, and one whose biased exponent is 255 or more becomes
infinity of its sign. So a value just below 2^-126 that rounds up to 2^-126
is kept, and a subnormal value that needs no rounding is flushed.

Units
-----

The operands of every pipelined unit come from a register outside it, and
the result is a register output. There is no reset and no enable, since each
unit runs on its stage group's gated clock.

.. list-table::
   :header-rows: 1

   * - Unit
     - Ports
     - Latency (rising edges)
   * - ``fp_add``
     - ``clk``, ``a[31:0]``, ``b[31:0]``, ``y[31:0]``
     - 3
   * - ``fp_mul``
     - ``clk``, ``a[31:0]``, ``b[31:0]``, ``y[31:0]``
     - 3
   * - ``fp_recip``
     - ``clk``, ``x[31:0]``, ``y[31:0]``
     - 8
   * - ``fp_sqrt``
     - ``clk``, ``x[31:0]``, ``y[31:0]``
     - 16
   * - ``fp_compare``
     - ``a[31:0]``, ``b[31:0]``, ``lt``
     - combinational

Operands set up before rising edge n give their result on ``y`` from edge
n + L - 1 to edge n + L, where L is the latency. A new operand pair can enter
at every edge. Pipeline registers are named ``stageN_`` after the stage that
loads them, from 1 for the first register inside the unit to L for the result.

Add and multiply
----------------

``fp_add`` forms the exact sum of the two operands and ``fp_mul`` the exact
product, and both round it once as described above. Subtraction is
``fp_add(a, b ^ 0x80000000)``. The sign of a product is the exclusive OR of
the operand signs, also for a zero or infinite product. The special cases
are these.

.. list-table::
   :header-rows: 1

   * - Operands
     - ``fp_add``
     - ``fp_mul``
   * - either NaN
     - 0x7FC00000
     - 0x7FC00000
   * - inf and inf of the other sign
     - 0x7FC00000
     - infinity
   * - inf and a number
     - that infinity
     - infinity
   * - inf and zero
     - that infinity
     - 0x7FC00000
   * - x and -x
     - +0
     - the rounded product
   * - -0 and -0
     - -0
     - +0
   * - zero and a number
     - the number
     - zero

Inside ``fp_add``, stage 1 orders the operands by magnitude and shifts the
smaller significand into a 27-bit window, 24 bits with guard and round bits
and a sticky bit that ORs every bit shifted past it. Stage 2 adds or
subtracts and counts leading zeros, and stage 3 normalizes and rounds. The
window gives the correctly rounded result in every case. ``fp_mul`` forms
four 12 x 12 partial products in stage 1, adds them to the 48-bit product in
stage 2 and rounds in stage 3.

Compare and floor
-----------------

``lt(a, b)`` is the ordered comparison a < b. It is false when either operand
is NaN, and -0, +0 and every subnormal compare equal. The lane floors the new
conductance with

.. code-block:: text

   max_floor(g, g_min) = g_min  if g is NaN or lt(g, g_min)
                         g      otherwise

Reciprocal
----------

Let x = {s, e, f} and m = 2^23 + f. These operands are handled apart from the
Newton steps.

.. list-table::
   :header-rows: 1

   * - Operand
     - Result
   * - NaN
     - 0x7FC00000
   * - infinity
     - zero of sign s
   * - zero or subnormal
     - infinity of sign s
   * - f = 0 (a power of two)
     - {s, 254 - e, 0}, or zero of sign s if 254 - e <= 0

For every other operand the seed index is k = f[22:16], and the seed is
x0 = SEED_RECIP[k] = floor((2 x 65536 + d) / (2 d)) with d = 257 + 2k, which
is 65536 / d rounded to nearest. Its value is x0 / 2^8, the reciprocal of the
middle of the seed's interval, and it lies in [128, 255]. A value written
"at scale 2^-n" below stands for the integer times 2^-n. Every shift
truncates.

.. list-table::
   :header-rows: 1

   * - Step
     - Definition
     - Scale
     - Width
   * - p0
     - m x x0
     - 2^-31
     - 32
   * - e0
     - 2^32 - p0
     - 2^-31
     - 32
   * - x1
     - (x0 x e0) >> 21
     - 2^-18
     - 18
   * - p1
     - m x x1
     - 2^-41
     - 42
   * - e1
     - 2^42 - p1
     - 2^-41
     - 42
   * - x2
     - (x1 x e1) >> 29
     - 2^-30
     - 30

The result exponent is er = 253 - e. x2 lies in [2^29, 2^30) for every
fraction, so its leading one is always bit 29 and it needs no normalization.
The mantissa is x2 >> 6 (24 bits), the guard bit is bit 5 and the sticky bit
is the OR of bits 4 to 0, rounded to nearest even. The rounding never
carries out of 24 bits. If er <= 0 the result is zero of sign s, else it is
{s, er, mantissa[22:0]}.

The pipeline spends one stage on the seed, two on the first Newton step,
four on the second and one on rounding. The second step works on the small
term d1 = e1 - 2^41 = 2^41 - p1, which lies in [1, 2^27), so that only the low
27 bits of p1 and an 18 x 27 product are built. x2 is then
x1 x 2^12 + ((x1 x d1) >> 29), which equals the definition above.

Square root
-----------

Let x = {s, e, f} and m = 2^23 + f.

.. list-table::
   :header-rows: 1

   * - Operand
     - Result
   * - NaN
     - 0x7FC00000
   * - -0 or a negative subnormal
     - -0
   * - any other negative operand, -inf included
     - 0x7FC00000
   * - +0 or a positive subnormal
     - +0
   * - +inf
     - +inf

For a positive normal operand, the unbiased exponent e - 127 is odd when e is
even. The operand is then scaled to M in [1, 4) with an even exponent left.

.. list-table::
   :header-rows: 1

   * - Quantity
     - e - 127 odd (e even)
     - e - 127 even (e odd)
   * - M (scale 2^-23, 25 bits)
     - 2m
     - m
   * - result exponent re
     - (e + 126) / 2
     - (e + 127) / 2
   * - seed index k
     - {1, f[22:17]}
     - {0, f[22:17]}

With j = f[22:17], the seed is r0 = SEED_RSQRT[k] = floor(256 / sqrt(Mmid) + 0.5)
in double precision, where Mmid = 1 + (j + 0.5) / 64 for k < 64 and twice that
for k >= 64. It lies in [128, 255] with value r0 / 2^8. The table generator
stops if any entry lies within 1e-9 of a rounding tie. The closest entry is
0.00068 from one, so the table does not depend on the library's square root.
Each Newton step is r' = r (3 - M r^2) / 2, and the extra bit of shift in r1
and r2 is the division by 2.

.. list-table::
   :header-rows: 1

   * - Step
     - Definition
     - Scale
     - Width
   * - q0
     - r0 x r0
     - 2^-16
     - 16
   * - p0
     - M x q0
     - 2^-39
     - 41
   * - e0
     - 3 x 2^39 - p0
     - 2^-39
     - 41
   * - r1
     - (r0 x e0) >> 30
     - 2^-18
     - 18
   * - q1
     - (r1 x r1) >> 6
     - 2^-30
     - 30
   * - p1
     - (M x q1) >> 13
     - 2^-40
     - 42
   * - e1
     - 3 x 2^40 - p1
     - 2^-40
     - 42
   * - r2
     - (r1 x e1) >> 29
     - 2^-30
     - 30
   * - y
     - M x r2
     - 2^-53
     - 54

y approximates sqrt(M) in [1, 2), and y >= 2^53 for every operand except
M = 1 (e odd, f = 0). If y < 2^53, y is shifted left by one and re is
decreased by one. The mantissa is then y >> 30 (24 bits), the guard bit is
bit 29 and the sticky bit is the OR of bits 28 to 0, rounded to nearest even.
A carry out of 24 bits gives the mantissa 2^23 and re + 1, which happens only
for M = 1 and makes sqrt(1) exactly 1. The result is {0, re, mantissa[22:0]}.
re lies in [64, 190], so no result of a normal operand is flushed or
overflows.

The pipeline has 16 stages. Every multiplier is split into partial products
that one stage forms and the next adds, and stages 14 to 16 normalize, round
and select the special results. As in the reciprocal, the second Newton step
uses d1 = e1 - 2^41 = 2^40 - p1, which lies in [1, 2^28), and
r2 = r1 x 2^12 + ((r1 x d1) >> 29).

Lane computation
----------------

For a word of pole p with Thevenin voltage V and resistance R, the lane reads
the stored conductance g and the parameter word
{i_th[127:96], a[95:64], p_inv[63:32], u_inv[31:0]}, of which parameter
macro A holds bits 127 to 64 and macro B bits 63 to 0. The current path is

.. code-block:: text

   r = recip(g)
   d = fp_add(R, r)
   y = recip(d)
   i = fp_mul(V, y)

and the arc voltage u = fp_mul(i, r) is computed for every word. With closed
contacts the lane uses g = +inf, so r = +0, i = fp_mul(V, recip(R)) and
u = fp_mul(i, +0), a zero with the sign of i (NaN for an infinite or NaN i),
and the state is not updated. With the contacts open the new conductance is

.. code-block:: text

   mayr = lt(|i|, i_th)                      |i| is i with bit 31 cleared

   Mayr:    G  = fp_mul(fp_mul(i, i), p_inv)
            t  = fp_mul(a, fp_add(g, -G))
            g1 = fp_add(G, t)

   Cassie:  G  = fp_mul(|i|, u_inv)
            G2 = fp_mul(G, G)
            g2 = fp_mul(g, g)
            a2 = fp_mul(a, a)
            t  = fp_mul(a2, fp_add(g2, -G2))
            g1 = fp_sqrt(fp_add(G2, t))

   g' = max_floor(mayr ? g1 of Mayr : g1 of Cassie, g_min)

where -G is G with bit 31 inverted. Both branches are the exact solution over
one step with the current held. Mayr's equation is linear in g, which relaxes
toward ``i^2 / P0`` with the factor a = exp(-dt / tau) per step. Cassie's is
linear in g^2, which relaxes toward ``(|i| / U0)^2`` with the factor a^2. The
floor keeps g, r and u finite after an extinction, so a pole that decays with
V = 0 settles at g_min with i = u = +0.

Checks
------

The model's tests (``model/test_model.py``, pytest) cover the following.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Mayr and Cassie steps, current held, 400 steps, a from 0.368 to 0.999, against the closed form in double precision
     - worst relative error 7.1e-6, limit 2e-5
   * - the rejected form g' = G + a (g - G) for Cassie, same cases
     - worst relative error 0.15 to 0.9, so it fails the limit
   * - ``fp_add``, ``fp_sub`` and ``fp_mul`` against exact rationals, random, special and boundary operands
     - bit exact
   * - reciprocal over all 2^23 - 1 fractions that are not a power of two
     - x2 in [2^29 + 32, 2^30 - 129], no carry, worst error 0.531 ulp
   * - square root over all 2^23 fractions for both exponent parities
     - y >= 2^53 except M = 1, worst error 0.589 ulp
   * - ranges that the RTL relies on
     - p0 < 2^32 and 2^41 - p1 in [128, 2^27) in the reciprocal, p0 < 3 x 2^39 and 2^40 - p1 in [256, 2^28) in the square root
   * - seed tables in the RTL against the model
     - equal

The worst Cassie error comes from the rounded a2. Its error grows over n
steps as n a^2n, which peaks near n = 1 / (2 (1 - a)), about 1e-5 in g at
a = 0.999. The unit check (``tests/fpu/run_fpu_check.sh``) runs every unit on
4,000 vectors that ``model/vectors.py`` writes at run time, special operands
crossed with each other and random operands aimed at cancellation, alignment,
ties, the flush boundary and overflow, and it compares every result bit for
bit.
