Correlation engine arithmetic
=============================

The correlation engine forms the basis of every aligned feedback sample z(n)
exactly as the actuator does (see :doc:`arithmetic`, section "Basis"), so
phi_j(n) with j = 3k + o is b1, b3 or b5 (o = 0, 1, 2) of z(n - k). It then
sums exact complex products into 64-bit two's complement registers, with no
rounding anywhere. The reference model is ``model/correlator.py``.

Products
--------

Each product is conj(a) * b with 16-bit parts, built from four real
products:

* ``re = ar*br + ai*bi`` and ``im = ar*bi - ai*br``.

Each real product fits in 32 bits and each part of the complex product in
33 bits, because ``ar*br + ai*bi`` reaches 2^31 for a = b = -32,768 - 32,768j.
The parts are sign-extended to 64 bits and added to the sums. Operand a is
always phi_i. Operand b is phi_j for the matrix and the actuator output u(n)
(Q1.15) for the cross vector.

The sums keep the scale of their operands. A basis value of order index o
has f = 15, 13 or 12 fractional bits, so R(i, j) counts in units of
2^-(f_i + f_j) and r(i) in units of 2^-(f_i + 15). The solver takes these
scales out when it converts the sums to floating point.

========================= ================== ========================
sum                       operands           fractional bits
========================= ================== ========================
R(i, j), both order 1     Q1.15, Q1.15       30
R(i, j), orders 1 and 5   Q1.15, Q4.12       27
R(i, j), both order 5     Q4.12, Q4.12       24
r(i), order 3             Q3.13, Q1.15       28
========================= ================== ========================

A product part is at most 2^31 in magnitude, and the correlation range holds
fewer than 8,192 samples, so a sum stays below 2^44 and never wraps. The model
wraps at 64 bits all the same, as the hardware does.

Product order
-------------

Product q enumerates the upper triangle row by row (i from 0, j from i to
N - 1) and then r(0) to r(N - 1). Lane ``q mod TAPS`` computes it in slot
``q / TAPS`` and keeps it at that address of its two macros, the real part
in one and the imaginary part in the other. The solver reads product q by
``sum_index`` = q. At TAPS = 4, for example:

===== ========== ==== =======
q     product    lane address
===== ========== ==== =======
0     R(0, 0)    0    0
11    R(0, 11)   3    2
12    R(1, 1)    0    3
77    R(11, 11)  1    19
78    r(0)       2    19
89    r(11)      1    22
===== ========== ==== =======

A lane whose q is P or more (lanes 2 and 3 of slot 22 at TAPS = 4) still
runs, and its sum goes to an address that the solver never reads. This
keeps every lane on the same enables.

Sizes and run time
------------------

With S = last - first + 1 samples, a complete run takes
``cycles = SLOTS * S + TAPS + 10`` clk_h cycles, counted from the first cycle
in which ``start`` is 1 to the cycle in which ``done`` is first 1 (so a done
in the cycle after the start would count 1). The fixed part covers the
register on ``start``, the read of the first TAPS samples, the basis
pipeline and the four stages from the slot counter to the last write. Every
sample after the first is fetched during the previous one, so the lanes
never wait.

===== ==== ==== ===== ====================
TAPS  N    P    SLOTS cycles
===== ==== ==== ===== ====================
2     6    27   14    14 S + 12
3     9    54   18    18 S + 13
4     12   90   23    23 S + 14
5     15   135  27    27 S + 15
===== ==== ==== ===== ====================

At L = 8,192, D = 20 and TAPS = 4 the range holds 8,167 samples and a run
takes 187,855 cycles, or 23.002 cycles a sample. In the read-out,
``sum_ack`` rises on the third clk_h edge after the edge that first registers
``sum_req``, and the solver may read the sums in any order.
