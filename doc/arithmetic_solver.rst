Solver arithmetic
=================

The solver works in a floating-point format of its own, with a 32-bit
mantissa, on one multiply-add unit and one reciprocal square root unit. This
section gives every step bit-exact with ``model/solver.py``. The notation is
that of :doc:`arithmetic`: integers are two's complement, ``>>`` is an
arithmetic shift (a floor), and ``round(v, s)`` is ``(v + 2^(s-1)) >> s``.

Number format
-------------

A number is 44 bits, ``{e[11:0], m[31:0]}``, with value ``m * 2^(e - 30)``.

========= ====== ====================================================
field     bits   meaning
========= ====== ====================================================
m         32     mantissa, two's complement, so 1.0 is ``2^30``
e         12     exponent, two's complement
========= ====== ====================================================

A nonzero mantissa is normalized, which means that its two top bits differ:
m lies in [2^30, 2^31) or in [-2^31, -2^30). Zero is ``m = 0, e = 0`` and
has no other form. The factor's words hold a number in bits 43:0 of each
macro and zero in bits 63:44.

There is no overflow or underflow handling, so exponent arithmetic wraps
modulo 2^12. Sums of the correlation engine stay far from the wrap. The
inputs lie between 2^-30 and 2^39, and in exact arithmetic every entry of L
is bounded by the square root of its row's diagonal. An entry that grows
large through a pivot that is tiny for the precision also makes the pivot of
its own row negative, since that pivot subtracts the entry's square, and the
solve ends there. The model counts wraps, and the unit test requires none.
In its systems the exponents stay between -60 and 24.

Conversion of the sums
----------------------

Sum q is a 64-bit integer S in units of ``2^-s``, with ``s = f_i + f_j`` for
R(i, j) and ``s = f_i + 15`` for r(i). The fraction bits ``f`` follow the
order index ``o = j mod 3`` of the basis function:

===== ======= ====
o     order   f
===== ======= ====
0     1       15
1     3       13
2     5       12
===== ======= ====

The conversion passes S through the second stage of the multiply-add in
place of a product (``P = S``, ``E_p = 62 - s``), with no addend, except for
the real part of a diagonal sum R(i, i). That one gets REGULARIZATION as its
addend, which makes the regularization ``lambda`` an unsigned Q16.16 value in
the real units of R. The addend is ``M_c = REGULARIZATION << 31`` with
``E_c = 15``, and the sum ``S + REGULARIZATION * 2^(s-16)`` is exact. The
register must not change during a solve.

For example, a full-scale b1 sample adds 1.0 to R(0, 0), so
``REGULARIZATION = 0x0001_0000`` adds the energy of one such sample to each
diagonal entry. A capture of 8,000 samples at an amplitude of 0.3 gives
R(0, 0) of about 720.

The imaginary part of a diagonal sum is converted and stored like any other
sum, but it is never used.

Multiply-add
------------

The unit computes ``(-1)^neg * a * b + c`` in two clk_q cycles.

The first cycle forms the exact product and its exponent:

* ``P = m_a * (neg ? -m_b : m_b)``, 66 bits,
* ``E_p = e_a + e_b + 2``,
* ``p_zero`` is 1 when m_a or m_b is 0.

The second cycle aligns the addend with the product, adds and normalizes.
The addend is ``M_c = m_c << 32`` with ``E_c = e_c``, or zero, and
``c_zero`` is 1 when it is zero. Both operands are then worth
``M * 2^(E - 62)``.

1. ``d = E_p - E_c`` (12 bits). The addend leads when
   ``!c_zero && (p_zero || d < 0)``. The leading operand keeps its value and
   its exponent E, and the other one is shifted right by ``|d|``.
2. A shift of 66 or more, and a negative shift (which only a zero operand
   can see), leave only the sign bits of the shifted operand.
3. ``T = leading + (other >> shift)`` in 66 bits, which cannot overflow.
4. If T is 0 the result is zero. Otherwise k is the number of left shifts
   that make the two top bits of T differ (0 to 65), and the result is
   ``m = (T << k) >> 34`` and ``e = E + 2 - k``.

The result is therefore truncated toward minus infinity, once, from an
exact product and an addend that lost only the bits shifted out below 66.
The addend is read in the second cycle, so an operation can use the result
of the one issued in the previous cycle as its addend.

Reciprocal square root
----------------------

For a positive pivot ``d = (m, e)`` the unit returns ``1 / sqrt(d)``:

1. If e is odd, ``m' = 2m`` and ``e' = e - 1``, else ``m' = m`` and
   ``e' = e``.
2. ``s = isqrt(m' * 2^30)``, the integer square root, which lies in
   [2^30, 2^31). A restoring recurrence finds it in 31 cycles.
3. ``q = floor((2^61 - 1) / s)``, which lies in [2^30 + 1, 2^31 - 1]. A
   restoring division finds it in 31 cycles.
4. The result is ``m = q`` and ``e = -1 - (e' >> 1)``, normalized as it
   stands.

For ``d = 1.0`` this gives ``m = 2^31 - 1`` and ``e = -1``, which is 1.0 less
one unit in the last place.

Order of operations
-------------------

The word W(i, j) at address ``i(i+1)/2 + j`` (j <= i) is loaded with the
sum R(j, i) as it is read, which is conj(A(i, j)) for A = R + lambda I. The
Cholesky recurrence then runs on conjugates, so that no sum needs a
negation. For j < i

* ``t = W(i, j) - sum over k < j of conj(L(i, k)) * L(j, k)``
* ``L(i, j) = conj(t) * inv(j)``

and on the diagonal

* ``p = Re W(i, i) - sum over k < i of |L(i, k)|^2``.

The sums run k upward. A pivot p with ``m <= 0`` ends the solve with PIVOT.
Otherwise ``inv(i) = 1 / sqrt(p)`` replaces the real part of the diagonal
word, since the factor's diagonal itself is never needed. Rows are done in
order, and each row left to right, so every word is read only after it
was written.

Each complex step ``acc -= x * y`` (or ``conj(x) * y``) is four
multiply-adds, in the order below. The sign column gives ``neg`` for
``x * y`` and for ``conj(x) * y``.

===== ============ ============== ======== ============
step  accumulator  product        x * y    conj(x) * y
===== ============ ============== ======== ============
0     real         x_re * y_re    1        1
1     imaginary    x_re * y_im    1        1
2     real         x_im * y_im    0        1
3     imaginary    x_im * y_re    1        0
===== ============ ============== ======== ============

The diagonal uses ``conj(L(i, k)) * L(i, k)``, whose imaginary part is left
unused. Scaling by inv takes two multiply-adds without an addend. Only the
imaginary part of an off-diagonal factor entry is negated there, which
undoes the conjugation of t.

The substitutions follow the same pattern with the vector in registers,
forward with i upward and back with i downward:

* ``v(i) = (r(i) - sum over k < i of L(i, k) * v(k)) * inv(i)``
* ``c(i) = (v(i) - sum over k > i of conj(L(k, i)) * c(k)) * inv(i)``

Conversion to coefficients
--------------------------

The coefficients are rounded in order, the real and imaginary part of one
coefficient in the same cycle. A part (m, e) with ``e >= 2`` clips. Otherwise
``t = m >> (19 - e)``, where a shift of 32 or more leaves only the sign
bits, and the 12-bit value is ``(t + 1) >> 1``, which is
``round(m, 20 - e)``. A value outside -2048 to 2047 clips too.

The first coefficient that clips ends the solve with CLIP, and the
coefficients are offered to the shadow bank only when none clips.

Accuracy and speed
------------------

The comparison in ``model/solver.py`` solves each test system again with
numpy's complex Cholesky in double precision. Over systems built from 600 to
8,000 random feedback samples at amplitudes of 0.15 to 0.45 of full scale,
with regularization from 0 to 1.0 and TAPS from 2 to 5, the floating-point
solution before rounding differs from the double-precision one by less than
10^-3 LSB of Q2.10. The rounded coefficients therefore differ from the
rounded double solution only where that lies within this distance of a
rounding edge, and then by one LSB. These systems have condition numbers of
10 to 200 once R is scaled to a unit diagonal.

A solve at TAPS = 4 takes about 4,890 clk_q cycles (13 us), of which the
read-out of the 90 sums takes about 590, depending on the correlation
engine's answer time.
