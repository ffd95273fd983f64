Aligner arithmetic
==================

The aligner works on exact integer sums of complex products and rounds in
only three places: the interpolated feedback sample, the Farrow
coefficients and the aligned output. The reference model is
``model/aligner.py``, and every rule below is written there the same way.
Samples x(n) (actuator output) and y(n) (feedback) have 16-bit parts, and a
complex product is ``a * conj(b)``, with ``re = ar*br + ai*bi`` and
``im = ai*br - ar*bi``.

Correlation sums
----------------

The search window holds W = min(1024, L - DELAY_MAX - 3) samples from n = 0.
For each delay D from 1 to DELAY_MAX we form

.. math::

   C(D) = \sum_{n=0}^{W-1} x(n) \, \overline{y(n + D)}

exactly. A part of one product is at most 2^31 in magnitude, so a part of
C(D) fits in 43 bits. The accumulators hold 46 bits, which the gain sums
below need.

We compare correlations by the measure

.. math::

   M = (C_{re} \gg 10)^2 + (C_{im} \gg 10)^2

where ``>>`` is the arithmetic shift of :doc:`arithmetic`. Each shifted
part fits in 33 bits and M in 64 bits unsigned. The shift costs nothing in
practice: at an rms level of -40 dBFS the shifted parts still have about 17
significant bits. The integer search keeps the first D of largest M, so a
tie goes to the smaller delay.

Energies and checks
-------------------

Both energies are taken over the window, y at the delay D found:

.. math::

   E_x = \Big(\sum_{n=0}^{W-1} |x(n)|^2\Big) \gg 10, \qquad
   E_y = \Big(\sum_{n=0}^{W-1} |y(n + D)|^2\Big) \gg 10

Each sum is at most 2^41, so E_x and E_y fit in 32 bits unsigned, the width
of ENERGY_MIN. The run ends with LOW_ENERGY when E_x or E_y is below
ENERGY_MIN. The reset value 0x00010000 asks for a mean \|x\|^2 of at least
2^16 over a full window of 1,024 samples, an rms level of 256 (-42 dBFS).

The peak check compares M(D), which is \|C(D)\|^2 / 2^20, with PEAK_MIN
(unsigned Q0.16, p below) times the product of the energies, which is
E_x E_y / 2^20 as well. The product is formed in two steps:

.. math::

   T = \big((E_x \cdot p) \gg 16\big) \cdot E_y

and the run ends with LOW_PEAK when M(D) < T. T fits in 64 bits. Since
\|C\|^2 <= E_x E_y, PEAK_MIN is the least normalized correlation, and the
reset value 0x8000 asks for half. Then the run ends with DELAY_AT_LIMIT when D
is 1 or DELAY_MAX. The checks are made in this order, and the first that
fails gives the error.

Unit interval of the fractional search
--------------------------------------

The fractional search cannot leave the unit interval it starts in (see
below), so we choose that interval first. We recompute M(D - 1) and
M(D + 1), and when M(D - 1) > M(D + 1) the delay lies between D - 1 and D
and D becomes D - 1. Otherwise D stays. For a true delay of 19.7 this gives
D = 19 and mu near 0.7, and for 20.3 it gives D = 20 and mu near 0.3. After
the checks D lies in 2 .. DELAY_MAX - 1, so the D used from here on lies in
1 .. DELAY_MAX - 1.

Farrow coefficients
-------------------

The interpolated sample z0(n) is y at n + D + mu, from the four samples
y(n + D - 1) to y(n + D + 2), with mu in Q0.16 (written t below). The cubic
Lagrange weights are formed in Q1.15 by

=========== ==================================================== =============
value       integer                                              meaning
=========== ==================================================== =============
u           ``(t*t) >> 16``                                      mu^2, Q0.16
c           ``(u*t) >> 16``                                      mu^3, Q0.16
a           ``3*u - c - 2*t``                                    6 h(-1)
b           ``c - 2*u - t + 2^17``                               2 h(0)
e           ``c - t``                                            6 h(2)
h(-1)       ``(a*10923 + 2^16) >> 17``                           tap y(n+D-1)
h(0)        ``(b + 2) >> 2``                                     tap y(n+D)
h(2)        ``(e*10923 + 2^16) >> 17``                           tap y(n+D+2)
h(1)        ``2^15 - h(-1) - h(0) - h(2)``                       tap y(n+D+1)
=========== ==================================================== =============

The constant 10,923 is 2^16 / 6 rounded. h(1) is taken from the others so
that the four weights always add up to exactly 1.0 and a constant signal
passes unchanged. At mu = 1/2 the weights are -2048, 18432, 18432 and -2048
(-1/16, 9/16, 9/16, -1/16). Each weight fits in 17 bits signed, and the
largest sum of their magnitudes is 1.25, at mu = 1/2.

Each part of the interpolated sample is

.. math::

   z_0 = \Big(\sum_{t=0}^{3} h(t-1) \, y(n + D - 1 + t) + 2^{14}\Big) \gg 15

which fits in 17 bits signed (at most 1.25 times full scale). z0 is not
saturated.

Fractional search
-----------------

The search starts at mu = 1/2 with a step of 1/4 (0x8000 and 0x4000). We
first evaluate M at mu, with C now the sum of x(n) conj(z0(n)) over the same
window. Each of ALIGN_ITERATIONS iterations then evaluates M at mu - step
and at mu + step, in that order, keeps the largest of the three (the
earlier one on a tie, so mu stays on a tie with it), and halves the step.
The steps add up to less than 1/2, so mu stays within 1 .. 65,535 and never
leaves the unit interval. With the largest setting of 15 iterations the last
step is one LSB. With ALIGN_ITERATIONS = 0, mu stays at 1/2.

Because the measure looks for the largest correlation, the interpolator's
loss of gain between samples pulls mu slightly towards whole samples. With
a signal band of \|f\| < 0.1 of the sample rate the model recovers 19.7 and
20.3 within 0.025 samples, and the bias shrinks with the band.

Gain
----

Over the correlation range n = TAPS - 1 .. L - 3 - D we form the exact sums

.. math::

   N = \sum x(n) \, \overline{z_0(n)}, \qquad
   Q = \sum |z_0(n)|^2

Q fits in 45 bits unsigned and each part of N in 46 bits signed. The run
ends with ZERO_GAIN when Q is 0. Each part of the gain is rounded half up
in magnitude, in Q4.12, and saturated:

.. math::

   g = \operatorname{sign}(N) \cdot \min\!\Big(32767,\;
       \big\lfloor (\lfloor |N| \cdot 2^{13} / Q \rfloor + 1) / 2 \big\rfloor\Big)

The divider tests ``(|N| >> 3) >= Q`` first, which is the case where the
quotient would reach 2^16, and then gives 32,767. Otherwise it
forms the 16 quotient bits one a cycle. A gain of magnitude 8 or more per
part saturates. Since the feedback is z0 times the inverse of g, a feedback
gain of 0.6 gives g near 1.667 (6,827 per unit of 4,096).

Write-back
----------

For n from 0 to L - 3 - D the aligner writes

.. math::

   z(n) = \big(g \, z_0(n) + 2^{11}\big) \gg 12

per part, saturated to plus or minus 32,767, over feedback sample n. The
product uses g itself, not its conjugate. A word whose upper sample
L - 2 - D lies beyond the range (D odd) keeps its upper sample as it was
read. Samples from L - 2 - D on are left unchanged.

Results
-------

========== =========== ========================================================
output     format      value
========== =========== ========================================================
delay      6 bits      D of the write-back; after LOW_ENERGY, LOW_PEAK or
                       DELAY_AT_LIMIT the D of the integer search
mu         Q0.16       mu of the write-back; 0 after an error of the checks
gain_re    Q4.12       real part of g; 0 after any error
gain_im    Q4.12       imaginary part of g; 0 after any error
corr_first 13 bits     TAPS - 1
corr_last  13 bits     L - 3 - D
========== =========== ========================================================

Schedule
--------

The unit has eight 17 x 17 multipliers. The search and energy passes use
them as two complex lanes and take one word pair a cycle, so one delay
costs ceil(W / 2) + 10 cycles and the search over 63 delays 32,886 cycles
at W = 1,024. The interpolating passes (fractional search, gain and
write-back) take four cycles a word, with at most one read and one write a
word on the feedback banks. A full run at L = 8,192 and DELAY_MAX = 63 with
4 iterations takes about 86,200 clk_h cycles (117 us).
