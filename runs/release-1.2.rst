Release 1.2 run
===============

Commit 185a8f5 was cloned afresh twice, each clone with ``build/`` an empty
folder of its own, and each configuration was built and judged by one
command:

    make release                            (product, adair_dpd)
    make CONFIG=adair_dpd_taps4 release     (derivative, adair_dpd_taps4)

``make release`` is ``make signoff SIGNOFF_FLAGS=--release``: every stage
from synthesis to GDS, ``make -j 4 handoff`` (the hand-off views and their
read-back, which a planted fault of the sign-off reads), ``signoff run
signoff/CONFIG.toml --release``, then the project's own checks and the
records that read the sign-off's outputs. Both were started at 13:29:03
UTC side by side with ``SIGNOFF_JOBS=4`` (the layout stages at their fixed
eight threads). From 15:41 a CI run (``bash .ci/run`` on a clean clone of
commit 185a8f5 with an empty HOME) shared the machine.

Times
-----

================================ ============= =========== ================ ============
step                             product start time        derivative start time
================================ ============= =========== ================ ============
flow, synthesis to GDS           13:29:03      3 min 16 s  13:29:03         4 min 35 s
hand-off views and read-back     13:32:19      7 min 33 s  13:33:38         9 min 7 s
whole sign-off with release bars 13:39:53      103 min 8 s 13:42:45         116 min 37 s
own checks and records           15:23:01      55 min 39 s 15:40:43         73 min 16 s
================================ ============= =========== ================ ============

The product's command ended at 16:18:40 with exit code 0 (10,177 s,
10.4 GB resident at most). The derivative's
command ended at 15:39:39 with exit code 2 (7,836 s, 14.2 GB resident at
most), because its sign-off did not pass (below), so make did not reach its
own checks and records. They were run in the same checkout, on the same
outputs, by the command that ``make release`` would have run next::

    make CONFIG=adair_dpd_taps4 -k xprop scan-shift layout-checks power-split path-report

Layout
------

The product's synthesized netlist, final DEF, GDS and final netlist have
the sha256 ``d8449003...``, ``9dbf3dd9...``, ``87659776...`` and
``b04480ee...``: those of release 1.1 (commit 444148d, run release-1.1)
byte for byte. The derivative's final DEF, GDS and final netlist have the
sha256 ``1081a67d...``, ``50e632f5...`` and ``95a941be...``: those of run
taps4-record-2, which wrote the derivative's rows of ``runs/signoff.csv``.

Sign-off of adair_dpd
---------------------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1214 s
   PASS  bench        14 of 14 items passed, 1307 s
   PASS  coverage     3 of 3 items passed, 1402 s
   PASS  power        4 of 4 items passed, 2361 s
   PASS  ir           2 of 2 items passed, 3099 s
   PASS  gatesim      20 of 20 items passed, 3747 s
   PASS  clocks       22 of 22 items passed, 4096 s
   PASS  drc          3 of 3 items passed, 4839 s
   PASS  mutants      2 of 2 items passed, 4999 s
           note: survivor 90 (control): rtl/dpd_aligner.sv:97: bit 0 of a constant inverted in 'if (rst_h_q) begin', in the logic of u_aligner.start_q
           note: survivor 97 (control): rtl/dpd_rstgen.sv:100: '~scan_mode' stuck at 1, in the logic of u_actuator.rst_fs
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       12 of 12 items passed, 1074 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS adair_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check passed too (lock, size, placement, structure, design,
grid, crossings, lvs, equiv, parasitics, electrical, corners, routing,
macros, rtl, exceptions, constrained, sdc). Nothing was pending. Every
figure equals release 1.1's: setup +40.0 ps (func, SS), hold +9.2 ps (FF),
160.19 mW, IR drop 0.58%, 99,000 placed cells, DRC 0.

Sign-off of adair_dpd_taps4
---------------------------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1182 s
   ERROR coverage     1 of 2 items passed, 1559 s
           error run: run test=errors of adair_dpd_tb does not pass: BENCH FAIL cycle 151291: exact learning run (seed 0000000123456789): COEF[0] 04410ff6, expected 04400ff6 [open: not measured: ...]
   FAIL  bench        12 of 14 items passed, 1903 s
           fail run/test=errors: BENCH FAIL cycle 151291: exact learning run (seed 0000000123456789): COEF[0] 04410ff6, expected 04400ff6 [open: ...]
           fail run/test=config: BENCH FAIL cycle 163: register 00 reads 44500104, expected 44500103 under mask ffffffff [open: ...]
   PASS  power        4 of 4 items passed, 2278 s
   ERROR mutants      0 of 1 items passed, 2426 s
           error run: with no mutant on, run test=errors of adair_dpd_tb does not pass on the RTL as Yosys reads it: BENCH FAIL cycle 151291 ...
   PASS  ir           2 of 2 items passed, 2826 s
   PASS  clocks       22 of 22 items passed, 4731 s
   FAIL  gatesim      16 of 20 items passed, 5052 s
           fail synth/test=errors, synth/test=config, final/test=errors, final/test=config: fails from seed1, seed2, seed3, ones (the RTL's lines above)
   PASS  drc          3 of 3 items passed, 5696 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 1186 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL adair_dpd_taps4 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels

(The lines are shortened; ``[open: ...]`` is the sign-off quoting the row
of ``tb/pending``.) The derivative is not signed off. Its four failing
checks are the rows of ``tb/pending``: the locked testbench compares the ID
reset value and the exact learning results with constants of TAPS = 3,
while the derivative gives the interface document's values at TAPS = 4
(ID 0x44500104, 12 coefficients), which ``python3 tb/exact_learning.py
--taps 4`` reproduces exactly. With the release bars the sign-off counts an
open row as failed; the run of its own with ``--record`` (run
taps4-record-2) read the same four checks as open and the verdict as
SIGNOFF OPEN. Coverage and mutants were not measured. Every other check
passed, with figures equal to run taps4-record-2's: setup +44.8 ps (func,
SS), hold +9.4 ps (FF), 171.39 mW (goal 180), IR drop 0.61%, 116,710 placed
cells, 42 macros, DRC 0, 8 of 8 planted faults caught.

Own checks
----------

============================ ============================================ ============================================
check                        adair_dpd                                    adair_dpd_taps4
============================ ============================================ ============================================
four-state reset             XPROP PASS after 801 cycles                  XPROP PASS after 801 cycles
scan shift                   8 chains (1,272 and 1,273 flops), 9 passed   8 chains (1,468 and 1,469 flops), 9 passed
utilization                  60.57% placed, target 61.0% within 2 points  60.82% placed, target 61.0% within 2 points
SLVT share                   32.28% of 99,000 cells, limit 35%            22.75% of 116,710 cells, limit 35%
M7 reservation               33.51% of tracks under blockages, none       33.53% of tracks under blockages, none
                             touched                                      touched
floorplan on the final DEF   46 macro gates, farthest 6.06 um from its    50 macro gates, farthest 3.00 um from its
                             macro; targets met                           macro; targets met
clock report                 every target met at SS and FF, both modes    every target met at SS and FF, both modes
crossing report              9,137 endpoints, every one classified,       10,093 endpoints, every one classified,
                             every slack >= 0                             every slack >= 0
power split                  every split within 0.1% of 160.191 mW        every split within 0.1% of 171.388 mW
path report                  5,181 paths, each group's worst slack equal  6,021 paths, each group's worst slack within
                             to the sign-off's (run record "Worst paths   0.1 ps of the sign-off's (run record "Worst
                             of the release 1.1 layout")                  paths of adair_dpd_taps4", written from it)
============================ ============================================ ============================================

The clock report's figures equal those in the README's tables (release 1.1
for the product, run taps4-grid for the derivative). ``make
CONFIG=adair_dpd_taps4 clock-levels``, run afterwards in the same checkout,
measured each tree level of the derivative against its budget and missed 14
of 36 budget rows, the same rows as on the layout of run taps4-grid (clock
levels: FAIL): the budget's split between levels is not the one built,
while every limit of the clock report is met.

Hand-off
--------

``make -j 4 handoff`` built, for each configuration, the LEF abstract, the
GDS, the netlist, the three SPEF files, the six SDC files, the six Liberty
views and the multicycle file, each file name carrying the configuration's
name (the derivative's under ``build/handoff/adair_dpd_taps4/``), and both
read-backs passed (``readback: pass``). Each hand-off SDC gave the
sign-off's worst slacks. Over 151 port-group checks in six views, the
product's views read between 40.7 ps worse (``rsp_data`` setup, shift, SS)
and 3.9 ps better (``scan_in`` hold, func, SS) than flat, as in release
1.1; the derivative's between 37.0 ps worse (``rsp_data`` setup, shift, SS)
and 2.2 ps better (``scan_in`` hold, func, SS), each under its bar. The
derivative's read-back found its outline, 369.900 x 184.950 um, in the DEF,
LEF, GDS and all six Liberty views, and TAPS = 4 in its netlist and GDS
(eight register files, lanes 0 to 3).

Not run or not met
------------------

The derivative's sign-off failed on bench, coverage, mutants and gatesim,
the four open rows of ``tb/pending``; its own checks were run by a second
command after ``make release`` stopped. Its clock level report missed 14 of
36 budget rows. Neither release run was repeated.
