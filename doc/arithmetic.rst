Adair-DPD arithmetic
====================

This document gives the fixed-point arithmetic of each unit, bit-exact with
the reference model in ``model/``. Integers are two's complement, ``>>`` is
an arithmetic shift (a floor), and ``round(v, s)`` is ``(v + 2^(s-1)) >> s``.

Basis
-----

The actuator and the correlation engine form the same basis from a sample
with 16-bit parts I and Q (Q1.15):

=========== ================================== ========= ===========
value       integer                            bits      format
=========== ================================== ========= ===========
m2          ``(I*I + Q*Q) >> 15``              17 (uns.) Q2.15
m4          ``(m2*m2) >> 15``                  18 (uns.) Q3.15
b1          ``I``, ``Q``                       16        Q1.15
b3          ``(I*m2) >> 17``, ``(Q*m2) >> 17`` 16        Q3.13
b5          ``(I*m4) >> 18``, ``(Q*m4) >> 18`` 16        Q4.12
=========== ================================== ========= ===========

These bounds hold for every 16-bit input, up to \|x\| of the square root of 2
of full scale (a corner input, I = Q = -32,768): m2 = 65,536, m4 = 131,072,
b3 = -16,384 and b5 = -16,384.

Actuator
--------

Basis function j = 3k + o (tap k, order index o = 0, 1, 2 for orders 1, 3,
5) of output sample n is b1, b3 or b5 of input sample n - k. Coefficient j
has 12-bit parts (Q2.10). Each complex product uses four real products:

* ``pr = br*cr - bi*ci`` and ``pi = br*ci + bi*cr`` (29 bits each, since
  the corner input with coefficient parts of -2,048 reaches 2^27).

The products are brought to a common scale of 2^-25 by a left shift of 0
for order 1, 2 for order 3 and 3 for order 5, and summed over all j. The sum
needs 34 bits up to TAPS = 5 and never wraps. The output part is ``round(acc, 10)`` saturated to
plus or minus 32,767. An output sample with either part saturated counts
once in SAT_COUNT.

The aligner, the correlation engine and the solver have sections of their
own: :doc:`arithmetic_aligner`, :doc:`arithmetic_correlator` and
:doc:`arithmetic_solver`.
