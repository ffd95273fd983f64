Whole sign-off of adair_dpd_taps4 on the rebuilt grid
=====================================================

Run taps4-record-2. The derivative's layout of commit ae993e5 (its grid
rebuilt before routing, run taps4-grid; final DEF sha256 ``1081a67d...``)
was judged by the whole sign-off in a run of its own, which wrote the
derivative's rows of ``runs/signoff.csv`` in place of those of run
taps4-record::

    signoff run signoff/adair_dpd_taps4.toml -j 8 --record

The configuration was that of commit cce3264, with the derivative's eight
planted faults. A first start of this run, beside a CI run and a faults
run, was killed by the kernel when the machine ran out of memory, and was
started again alone. It took 4,470 s on 8 jobs. The verdict is OPEN: every
check passed but the four that the rows of ``tb/pending`` hold open, all
from the testbench's two runs with TAPS = 3 constants.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 143 s
   OPEN  coverage     1 of 2 items passed, 216 s
   PASS  crossings    4 of 4 items passed, 271 s
   OPEN  bench        12 of 14 items passed, 281 s
   PASS  electrical   13 of 13 items passed, 461 s
   PASS  parasitics   3 of 3 items passed, 464 s
   PASS  slack        39 of 39 items passed, 466 s
   PASS  corners      11 of 11 items passed, 466 s
   PASS  lvs          7 of 7 items passed, 477 s
   OPEN  mutants      0 of 1 items passed, 848 s
   PASS  faults       8 of 8 items passed, 916 s
   PASS  macros       15 of 15 items passed, 1145 s
   PASS  rtl          7 of 7 items passed, 1552 s
   PASS  routing      6 of 6 items passed, 1859 s
   PASS  power        4 of 4 items passed, 2209 s
   OPEN  gatesim      16 of 20 items passed, 2304 s
   PASS  ir           2 of 2 items passed, 2384 s
   PASS  drc          3 of 3 items passed, 2587 s
   PASS  exceptions   3 of 3 items passed, 3535 s
   PASS  constrained  19 of 19 items passed, 3536 s
   PASS  clocks       22 of 22 items passed, 3536 s
   PASS  sdc          21 of 21 items passed, 3536 s
   SIGNOFF OPEN adair_dpd_taps4 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, record

Every failing item lies under a row of ``tb/pending``: bench run/test=config
(the ID reads 0x44500104 against the constant 0x44500103) and
run/test=errors (the exact learning results against TAPS = 3 constants),
the same two runs on the synthesized and final netlists from all four
starts, and coverage and mutants, which need every run to pass. The ir
check, which failed in run taps4-record, passed.

Figures
-------

=============================== ================ ================ =====================
figure                          taps4-record-2   taps4-record     adair_dpd (release 1.1)
=============================== ================ ================ =====================
setup slack, SS                 +44.8 ps         +36.3 ps         +40.0 ps
hold slack, FF                  +9.4 ps          +8.0 ps          +9.2 ps
power on the workload, TT       171.39 mW        171.3 mW         160.2 mW
static IR drop, worst rail      0.61%            4.16%            0.58%
synthesized cells               97,540           97,540           82,569
placed cells                    116,710          116,571          99,000
die                             369.90 x 184.95  369.90 x 184.95  357.48 x 178.74
utilization, final              62.5%            62.4%            62.2%
wire length                     995,519 um       994,452 um       901,771 um
router and DRC violations       0                0                0
planted faults caught           8 of 8           no faults listed 12 of 12
latency, throughput             15, 1000         15, 1000         15, 1000
correlation, clk_h cycles       23               23               18
=============================== ================ ================ =====================

The placement and trees are those of run taps4-record; only the grid, the
routing and the routed ECO differ, which moved the worst setup slack by
8.5 ps and added 139 repair cells.
