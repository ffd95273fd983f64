Derivative's whole sign-off with the mended testbench
=====================================================

The derivative ``adair_dpd_taps4`` had its rows in ``runs/signoff.csv``
from run taps4-record-2, a whole sign-off that read OPEN on the testbench's
TAPS = 3 constants. With the testbench told the build's TAPS (commit
9551ee1), the derivative's whole sign-off with ``--record`` was run again in
a clone of that commit (run taps4-record-3)::

    make CONFIG=adair_dpd_taps4 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6

The layout was built in the same clone at commit f91c4a7, whose flow
inputs equal those of 9551ee1, so make took every stage as up to date. The
final DEF and GDS have the sha256 of release 1.2 (``1081a67d...``,
``50e632f5...``). The sign-off took 4,103 s and its faults check 1,104 s
more, on a machine shared with the two release runs:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 900 s
   PASS  coverage     3 of 3 items passed, 1452 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      20 of 20 items passed, 3277 s
   PASS  mutants      2 of 2 items passed, 4011 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 90 (control): rtl/dpd_aligner.sv:97: bit 0 of a constant inverted in 'if (rst_h_q) begin', in the logic of u_aligner.start_q
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       13 of 13 items passed, 1104 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adair_dpd_taps4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The 16 figures that it wrote are those of run taps4-record-2 to the last
digit, so ``runs/signoff.csv`` did not change: setup +44.8 ps (func, SS),
hold +9.4 ps (FF), 171.39 mW, 97,540 synthesized cells, die area
68,413 um2, 65,175 timed endpoints. Control mutants read 95% with the
clock-gate bench and 90% by the top-level bench alone; all mutants 100%.
The faults check caught the new ``bench_wrong_taps`` fault with the other
twelve. The run was stopped after its sign-off, before the project's own
checks, which the derivative's release run makes.
