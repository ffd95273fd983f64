Release 1.3 run
===============

Both configurations were released from commit 0d32fb5, each from a clean
clone with an empty build folder, side by side on one machine (runs
release-1.3 and release-1.3-taps4)::

    make release SIGNOFF_JOBS=4
    make CONFIG=adair_dpd_taps4 release SIGNOFF_JOBS=4

From 15:48 to 16:51 a run of ``bash .ci/run`` on a clean clone of the
same commit shared the machine as well. With the three together memory in
use reached 43.2 GB of 47 GB, and at 16:32 the kernel ended the product's
sign-off process for want of memory (7.8 GB resident), 1,907 s into its
sign-off; every check that had ended by then had passed. The CI run was
stopped. The product's release was run again in the same clone at 17:44
with ``make release SIGNOFF_JOBS=6``: the flow stages and the hand-off
views, stamped by the content of their inputs, were up to date and were
not rebuilt, and the whole sign-off ran again from its start into an
emptied folder. The derivative's run went on undisturbed. Memory in use,
sampled every 30 s, peaked at 43.7 GB at 16:35 and stayed under 30.6 GB
from 16:52 on. From 19:08 a new CI run shared the machine at the lowest
priority, set to be the first that the kernel ends if memory runs out.

Verdicts
--------

.. code-block:: text

   adair_dpd:
   PASS  bench        15 of 15 items passed, 1414 s
   PASS  coverage     3 of 3 items passed, 1416 s
   PASS  gatesim      22 of 22 items passed, 3369 s
   PASS  mutants      2 of 2 items passed, 4286 s
           note: survivor 90 (control): rtl/dpd_aligner.sv:97: bit 0 of a constant inverted in 'if (rst_h_q) begin', in the logic of u_aligner.start_q
           note: survivor 97 (control): rtl/dpd_rstgen.sv:100: '~scan_mode' stuck at 1, in the logic of u_actuator.rst_fs
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       13 of 13 items passed, 1112 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_act_latency_cycles=15 bench_act_samples_per_kcycle=1000 bench_corr_cycles_per_sample=18 synth_cells=82534 die_area_um2=63896 core_area_um2=61598 cell_area_um2=13459 wire_length_um=8.8737e+05 power_mw=159.88 period_ns=0.67817 setup_slack_ns=0.034689 hold_slack_ns=0.007525 timed_endpoints=57092 exceptions=5 excepted_endpoints=20 max_delays_ns=0.67817
   SIGNOFF PASS adair_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   adair_dpd_taps4:
   PASS  bench        15 of 15 items passed, 1653 s
   PASS  coverage     3 of 3 items passed, 2394 s
   PASS  gatesim      22 of 22 items passed, 5275 s
   PASS  mutants      2 of 2 items passed, 6419 s
           note: survivor 90 (control): rtl/dpd_aligner.sv:97: bit 0 of a constant inverted in 'if (rst_h_q) begin', in the logic of u_aligner.start_q
           note: survivor 97 (control): rtl/dpd_rstgen.sv:100: '~scan_mode' stuck at 1, in the logic of u_actuator.rst_fs
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       13 of 13 items passed, 1275 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_act_latency_cycles=15 bench_act_samples_per_kcycle=1000 bench_corr_cycles_per_sample=23 synth_cells=98267 die_area_um2=68413 core_area_um2=66035 cell_area_um2=15779 wire_length_um=1.0063e+06 power_mw=170.64 period_ns=0.67817 setup_slack_ns=0.027789 hold_slack_ns=0.007271 timed_endpoints=65255 exceptions=5 excepted_endpoints=20 max_delays_ns=0.67817
   SIGNOFF PASS adair_dpd_taps4: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check of both passed: lock, placement, size, structure,
design, grid, lvs, crossings, equiv, electrical, parasitics, slack,
corners, power, rtl, ir, macros, routing, exceptions, constrained, clocks,
sdc and drc. The bench now has 11 runs in each configuration
(``test=status`` is new), 15 items with the figures. The product's record
check compared its figures with the rows of release 1.1's layout in
``runs/signoff.csv`` and found each within its bound (2%, and 2% of the
period for a slack); the derivative's rows had
been renewed on this layout (commit 56a3517).

Figures of the sign-off
-----------------------

================================ ==================== ====================
figure                           adair_dpd            adair_dpd_taps4
================================ ==================== ====================
setup slack, SS, func            +34.7 ps             +27.8 ps
setup slack, SS, shift           +6,991.3 ps          +7,018.0 ps
hold slack, FF, both modes       +7.5 ps              +7.3 ps
power, workload at TT            159.88 mW            170.64 mW
of which macros                  122.64 mW            128.72 mW
static IR drop, VDD / VSS        0.58% / 0.52%        0.61% / 0.61%
placed cells                     97,565               115,450
synthesized cells                82,534               98,267
cell area                        13,459 um2           15,779 um2
wire length                      887,367 um           1,006,287 um
timed endpoints                  57,092               65,255
DRC, router violations           0, 0                 0, 0
lines, branches                  100.0%, 100.0%       100.0%, 100.0%
mutants, control mutants         100.0%, 90.0%        100.0%, 90.0%
================================ ==================== ====================

Layout
------

================= ======================== ========================
file              adair_dpd                adair_dpd_taps4
================= ======================== ========================
1_synth.v         ``643b7ed3...``          ``aa3afe6b...``
6_final.def       ``d3b1f6cb...``          ``1049d4df...``
6_final.gds       ``7600c276...``          ``6bd4097b...``
6_final.v         ``4acd4cba...``          ``6d715a6f...``
================= ======================== ========================

Each final DEF is the one that the same flow built on the machine before
(product at 0d32fb5, derivative at 56a3517 and 0d32fb5; run record
"Status, ownership, register resets and the aligner's E_x").

Testbench
---------

The commit's testbench files, which this release ran:

========================================= ============================================================
file                                      sha256
========================================= ============================================================
``tb/adair_dpd_tb.sv``                    dfb8a607ce80a2d12c4b36ea7b8a795a39e941b736e431d134972addcab83f8d
``tb/adair_dpd_exact_tables.sv``          8f0dd26b1290dcff73759bc47a6957fcc41ae1ab2b731d8a79759b3f11b27f48
``tb/exact_learning.py``                  9863bf2288d0acbabf3f3204a711e1616442f7cff2fe3d18b0367d4f1055f159
``tests/bench/adair_dpd_gates_tb.sv``     f1fa7298034d5a50d88d2c6e19bed3e7776353ee8ca77b1385dda1d00e1c82be
========================================= ============================================================

Own checks and hand-off
-----------------------

In both runs the hand-off views were built and read back (``readback:
pass``), and every own check after the sign-off passed:

===================================== ============================ ============================
check                                 adair_dpd                    adair_dpd_taps4
===================================== ============================ ============================
four-state reset                      XPROP PASS after 801 cycles  XPROP PASS after 801 cycles
scan shift, 8 chains                  9 passed; 1,274 and 1,275    9 passed; 1,470 and 1,471
                                      flops (10,196)               flops (11,763)
utilization, placed                   60.66% (target 61%)          60.60%
SLVT share                            22.17%                       27.60%
M7 under blockages, free              33.51%, 54.98%               33.53%, 52.91%
floorplan and scan                    met; 46 macro gates, at      met; 50 macro gates, at
                                      most 3.87 um from the macro  most 2.78 um from the macro
clock report                          every target met             every target met
worst skew in a domain, SS / FF       55.1 / 40.9 ps (clk_h)       43.6 / 40.7 ps (clk_h)
clk_fs insertion, SS                  332.5 ps                     366.9 ps
clk_h, clk_q insertion, SS            378.6, 341.0 ps              401.6, 369.5 ps
crossing arrival difference, SS / FF  30.3 / 19.1 ps               26.3 / 16.0 ps
crossing report                       9,198 endpoints, setup       10,154 endpoints, setup
                                      +76.6 ps, hold +13.7 ps      +66.9 ps, hold +24.5 ps
power split                           within 0.1% of 159.877 mW    within 0.1% of 170.645 mW
path report                           5,181 paths                  6,021 paths
views against flat, best / worst      +4.7 / -36.3 ps              +2.1 / -41.2 ps
===================================== ============================ ============================

The path report read each mode's worst slack equal to the sign-off's to
0.001 ps and each path group's to 0.1 ps. Its clock gate enable groups:

.. code-block:: text

   adair_dpd:
   func  SS    setup gate enable divider             212.2   (u_clkgen.u_gate_q.u_icg/ENA)
   func  SS    setup gate enable macro               876.0   (u_correlator.g_lane[2].u_sum_re.u_read_gate.u_icg/ENA)
   func  FF    hold  gate enable divider             180.3   (u_clkgen.u_gate_h.u_icg/ENA)
   func  FF    hold  gate enable macro                66.1   (u_correlator.g_lane[0].u_sum_im.u_write_gate.u_icg/ENA)

   adair_dpd_taps4:
   func  SS    setup gate enable divider             188.2   (u_clkgen.u_gate_q.u_icg/ENA)
   func  SS    setup gate enable macro               620.3   (u_correlator.g_lane[3].u_sum_re.u_read_gate.u_icg/ENA)
   func  FF    hold  gate enable divider             188.9   (u_clkgen.u_gate_h.u_icg/ENA)
   func  FF    hold  gate enable macro                71.1   (u_capture.g_ybank[0].u_bank.u_gate.u_icg/ENA)

Times
-----

================================ ================= ================= ==================
step                             product, first    product, again    derivative
================================ ================= ================= ==================
flow, synthesis to GDS           15:47 to 15:51    up to date        15:47 to 15:53
hand-off views and read-back     to 15:59          up to date        to 16:03
whole sign-off, release bars     15:59, ended at   17:44 to 19:14    16:03 to 18:11
                                 16:32 (memory)
own checks and records           -                 19:14 to 20:08    18:11 to 19:25
whole command                    44 min 58 s,      2 h 24 min 4 s,   3 h 37 min 47 s,
                                 exit 2            exit 0            exit 0
largest process                  8.2 GB            9.3 GB            10.4 GB
================================ ================= ================= ==================

The whole sign-off of the derivative ran with four jobs, the product's
second with six.

CI
--

``bash .ci/run`` on a clean clone of commit 0d32fb5 with an empty HOME,
started at 19:08 at the lowest priority while the product's release run
was in its sign-off and own checks and the derivative's in its own checks,
passed in 5,527 s (exit 0)::

    ci: layout of adair_dpd through detailed routing took 256 s
    ci: layout of adair_dpd_taps4 through detailed routing took 364 s
    ci: checks of adair_dpd took 2285 s
    ci: checks of adair_dpd_taps4 took 2659 s

Its layouts are the release layouts byte for byte (final DEF sha256
``d3b1f6cb...`` and ``1049d4df...``, final netlists ``4acd4cba...`` and
``6d715a6f...``), and ``make equiv`` gave EQUIVALENT on both. The largest
single process held 8.1 GB. The first CI run of the same commit, which
shared the machine with both release runs from 15:48, had passed the
product's checks in 2,258 s and the derivative's bench, coverage and
mutant checks when it was stopped at 16:51 (see above).
