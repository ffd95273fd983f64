Adair-DPD release 1.3
=====================

Release 1.3 mends six behaviours of the RTL that broke the interface
document and the specification in both configurations, and signs off new
layouts of both, the product ``adair_dpd`` (TAPS = 3) and the derivative
``adair_dpd_taps4`` (TAPS = 4), from one commit, 0d32fb5. None of the six
changed a sample on ``dac_data``.

Design changes
--------------

- A COMMIT that is refused and CLEAR_STATUS in the same COMMAND leave
  COEF_REFUSED clear, since the COMMAND's bits act in the order COMMIT,
  LEARN, ABORT, CLEAR_STATUS.
- The learn event carries STATUS as the run ends, with LEARN_BUSY 0: the
  outcome and the sticky bits as they stood before a CLEAR_STATUS of the
  same COMMAND, and COMMIT_PENDING and the owner bits after its COMMIT or
  ABORT. A run that ends by itself in the clk_q cycle in which a
  CLEAR_STATUS executes keeps its outcome in STATUS.
- Register values and sticky STATUS bits follow ``rst_n`` and the clk_q
  reset alone, apart from what the interface document's table of requests
  that meet gives for the other resets. SAT_COUNT is kept over a soft reset
  of clk_fs and counts every saturated sample that leaves valid, the one of
  cycle t + 3 included; CFG_OVERFLOW and BAD_OPCODE are kept over it; and
  CORR_CYCLES is kept over a soft reset of clk_h.
- ABORT releases the host's ownership while its commit is pending. The
  pending commit still keeps both writers out.
- The swap's acknowledge ends the pending commit and releases the owner in
  the same clk_q cycle, so the solver may take the bank in that cycle.
- The aligner's E_x takes in the last word of the search window, so
  LOW_ENERGY and LOW_PEAK trip at the thresholds that the arithmetic
  document gives.

The product's tree stage now times the twelve best candidate feeds of each
macro clock gate, as the derivative's does: with the delay taken from the
first feed alone, a capture bank's macro pin came 61.2 ps after the
earliest clk_h register, over the 60 ps limit.

Testbench
---------

The new run ``test=status`` of both design descriptions checks the order of
the COMMAND bits, the learn event's STATUS, ABORT and the swap against the
owner, and every register and STATUS bit across soft resets of clk_h,
clk_fs and clk_q. ``test=errors`` now also sets PEAK_MIN and ENERGY_MIN one
step either side of their thresholds, from sums that the bench computes
from its own samples. Each check fails on the RTL of release 1.2.1 (run
record "Status, ownership, register resets and the aligner's E_x"). No
check, run or bar was removed or loosened.

========================================= ================================================================
file                                      sha256
========================================= ================================================================
``tb/adair_dpd_tb.sv``                    ``dfb8a607ce80a2d12c4b36ea7b8a795a39e941b736e431d134972addcab83f8d``
``tb/adair_dpd_exact_tables.sv``          ``8f0dd26b1290dcff73759bc47a6957fcc41ae1ab2b731d8a79759b3f11b27f48``
``tb/exact_learning.py``                  ``9863bf2288d0acbabf3f3204a711e1616442f7cff2fe3d18b0367d4f1055f159``
``tests/bench/adair_dpd_gates_tb.sv``     ``f1fa7298034d5a50d88d2c6e19bed3e7776353ee8ca77b1385dda1d00e1c82be``
========================================= ================================================================

Sign-off
--------

From two clean checkouts of commit 0d32fb5, ``make release`` and ``make
CONFIG=adair_dpd_taps4 release`` ran side by side (runs release-1.3 and
release-1.3-taps4, run record "Release 1.3 run"):

- ``adair_dpd``: **SIGNOFF PASS adair_dpd: 30 passed**; not applicable:
  frozen, antenna, rebuilt, levels. Nothing pending, 13 of 13 planted
  faults caught, goals 7 of 7, record 18 of 18. Final DEF sha256
  ``d3b1f6cb...``.
- ``adair_dpd_taps4``: **SIGNOFF PASS adair_dpd_taps4: 30 passed**; not
  applicable: frozen, antenna, rebuilt, levels. Nothing pending, 13 of 13
  planted faults caught, goals 7 of 7, record 18 of 18. Final DEF sha256
  ``1049d4df...``.

================================ ================== ==================== ====================
figure                           bar                adair_dpd            adair_dpd_taps4
================================ ================== ==================== ====================
setup slack, SS, func            >= 0               +34.7 ps             +27.8 ps
hold slack, FF                   >= 0               +7.5 ps              +7.3 ps
worst skew in a domain, SS       <= 60 ps           55.1 ps (clk_h)      43.6 ps (clk_h)
clk_fs insertion, SS             <= 380 ps          332.5 ps             366.9 ps
clk_h, clk_q insertion, SS       <= 450 ps          378.6, 341.0 ps      401.6, 369.5 ps
crossing arrival difference      <= 60 ps           30.3 ps              26.3 ps
power, workload at TT            <= 180 mW          159.9 mW             170.6 mW
static IR drop, worst rail       <= 3%              0.58%                0.61%
testbench runs                   every run passes   11 of 11             11 of 11
gate-level runs                  every run passes   22 of 22             22 of 22
line, branch coverage            90%                100.0%, 100.0%       100.0%, 100.0%
mutants, control mutants         85%, 70%           100.0%, 90.0%        100.0%, 90.0%
planted faults caught            every one          13 of 13             13 of 13
================================ ================== ==================== ====================

The clock figures are the project's clock report on each layout; the rest
are the sign-off's. Both sets of hand-off views read back, and every own
check passed.

Known weaknesses
----------------

Nothing is open or pending in either configuration (``tb/pending`` is
empty).

- The hold slack at FF is +7.5 ps in the product and +7.3 ps in the
  derivative, against +9.2 ps and +9.4 ps in releases 1.1 and 1.2. The
  product's clk_h skew is 55.1 ps of 60 ps.
- The derivative's clock trees still meet the limits through the routed
  ECO that pads early macro clock pins.
- At a release, control mutants 90 (the aligner's ``start_q`` reset value)
  and 97 (``~scan_mode`` stuck at 1 in the clk_fs domain reset) survive the
  top-level bench in both configurations, 18 of 20 caught against a bar of
  14.
- Release 1.1's weaknesses hold for both configurations: typical-only SRAM
  timing views with fixed power estimates, one RC set for every corner,
  equivalence proved in function only, and scan capture unconstrained.
