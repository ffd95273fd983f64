Release 1.2.1 run
=================

Both configurations were released from commit 9551ee1, the commit after the
last testbench edit, each from a clean clone with an empty build folder, side
by side on one machine (run release-1.2.1)::

    make release SIGNOFF_JOBS=4
    make CONFIG=adair_dpd_taps4 release SIGNOFF_JOBS=4

For the first two hours the derivative's whole run with ``--record`` (run
taps4-record-3, run record "Derivative's whole sign-off with the mended
testbench") shared the machine as well. Memory in use peaked at 46.0 GB of
47 GB at 21:48, sampled every 30 s; nothing was killed.

Verdicts
--------

.. code-block:: text

   adair_dpd:
   PASS  bench        14 of 14 items passed, 1888 s
   PASS  coverage     3 of 3 items passed, 2271 s
   PASS  gatesim      20 of 20 items passed, 3540 s
   PASS  mutants      2 of 2 items passed, 4672 s
           note: survivor 90 (control): rtl/dpd_aligner.sv:97: bit 0 of a constant inverted in 'if (rst_h_q) begin', in the logic of u_aligner.start_q
           note: survivor 97 (control): rtl/dpd_rstgen.sv:100: '~scan_mode' stuck at 1, in the logic of u_actuator.rst_fs
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       13 of 13 items passed, 846 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS adair_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   adair_dpd_taps4:
   PASS  coverage     3 of 3 items passed, 2514 s
   PASS  bench        14 of 14 items passed, 2685 s
   PASS  gatesim      20 of 20 items passed, 4680 s
   PASS  mutants      2 of 2 items passed, 5474 s
           note: survivor 90 (control): rtl/dpd_aligner.sv:97: bit 0 of a constant inverted in 'if (rst_h_q) begin', in the logic of u_aligner.start_q
           note: survivor 97 (control): rtl/dpd_rstgen.sv:100: '~scan_mode' stuck at 1, in the logic of u_actuator.rst_fs
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       13 of 13 items passed, 942 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS adair_dpd_taps4: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check of both passed as well. The planted fault
``bench_wrong_taps`` was caught in each: "the command exited with 1 and
printed "its TAPS field is not the build's TAPS 4"" in the product, and
"... TAPS 3" in the derivative. The derivative's goals include the exact
correlation cycles and its die area::

   bench_corr_cycles_per_sample/min  23 (at least 23)
   bench_corr_cycles_per_sample/max  23 (at most 23)
   die_area_um2/min                  68413 (at least 68350)
   die_area_um2/max                  68413 (at most 68450)

Coverage and mutants at the release bars, where the top-level bench alone
counts:

================================ ============ ============ ================
figure                           adair_dpd    taps4        bar
================================ ============ ============ ================
lines                            100.0%       100.0%       90%
branches                         100.0%       100.0%       90%
mutants, all                     100.0%       100.0%       85%
control mutants                  90.0%        90.0%        70%
================================ ============ ============ ================

Layout
------

================= ======================== ========================
file              adair_dpd                adair_dpd_taps4
================= ======================== ========================
1_synth.v         ``d8449003...``          ``9d5e3ae2...``
6_final.def       ``9dbf3dd9...``          ``1081a67d...``
6_final.gds       ``87659776...``          ``50e632f5...``
6_final.v         ``b04480ee...``          ``95a941be...``
equal to          release 1.1 (444148d)    release 1.2 (185a8f5)
================= ======================== ========================

Every figure of the sign-off equals its release's: the product's setup
+40.0 ps, hold +9.2 ps, 160.19 mW and IR drop 0.58%, the derivative's
+44.8 ps, +9.4 ps, 171.39 mW and 0.61%.

Testbench
---------

The commit's testbench files, which this release ran:

========================================= ============================================================
file                                      sha256
========================================= ============================================================
``tb/adair_dpd_tb.sv``                    2bc105dccd8565c0b5e574b4bd22486f7aec2c19f3ac272d1d7a87668b0cdb12
``tb/adair_dpd_exact_tables.sv``          8f0dd26b1290dcff73759bc47a6957fcc41ae1ab2b731d8a79759b3f11b27f48
``tb/exact_learning.py``                  9863bf2288d0acbabf3f3204a711e1616442f7cff2fe3d18b0367d4f1055f159
``tests/bench/adair_dpd_gates_tb.sv``     f1fa7298034d5a50d88d2c6e19bed3e7776353ee8ca77b1385dda1d00e1c82be
========================================= ============================================================

Own checks and hand-off
-----------------------

In both runs the hand-off views were built and read back (``readback:
pass``), and the own checks after the sign-off passed: XPROP PASS, scan
shift 9 passed (8 chains of 1,272 and 1,273 flops in the product, 1,468 and
1,469 in the derivative), utilization, SLVT share, M7 reservation,
floorplan and scan, clock report (every target met at SS and FF in both
modes), crossing report (9,137 and 10,093 endpoints, every crossing
classified, no negative slack), power split (within 0.1% of 160.191 and
171.388 mW) and path report (5,181 and 6,021 paths). The derivative's clock
report reads what run release-1.2 read: clk_fs insertion 348.1 ps, clk_h
and clk_q 391.6 and 351.4 ps, skew 34.6 ps at SS.

Times
-----

================================ ============= =========== ================ ============
step                             product start time        derivative start time
================================ ============= =========== ================ ============
flow, synthesis to GDS           21:04:23      4 min 22 s  21:04:44         6 min 27 s
hand-off views and read-back     21:08:45      9 min 45 s  21:11:11         12 min 23 s
whole sign-off with release bars 21:18:30      92 min 0 s  21:23:34         106 min 57 s
own checks and records           22:50:30      42 min 42 s 23:10:31         52 min 48 s
================================ ============= =========== ================ ============

The product's command ended with exit code 0 after 8,929 s (8.4 GB
resident at most in one process), the derivative's with exit code 0 after
10,715 s (9.3 GB). Nothing failed.

CI
--

After both release runs ended, ``bash .ci/run`` ran on a clean clone of
commit 9551ee1 with an empty HOME and nothing else on the machine. It
passed in 4,503 s (exit 0)::

    ci: layout of adair_dpd through detailed routing took 166 s
    ci: layout of adair_dpd_taps4 through detailed routing took 250 s
    ci: checks of adair_dpd took 1763 s
    ci: checks of adair_dpd_taps4 took 2341 s

The derivative's bench, coverage and mutant checks passed in 480 s
(mutants 100% and 90%). Memory in use peaked at 27.2 GB, sampled every
10 s, and the largest single process held 7.9 GB.
