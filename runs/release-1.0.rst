Release 1.0 run
===============

Commit 8dfd4bc was cloned afresh, with ``build/`` an empty folder, and
built and judged by one command:

    make release

which runs ``make signoff SIGNOFF_FLAGS=--release`` (every stage from
synthesis to GDS, ``signoff run signoff/adair_dpd.toml -j 6 --release``,
then the project's own checks and the records that read the sign-off's
outputs) and then ``make handoff``. A CI run of the same commit (``bash
.ci/run`` on a clean clone with an empty HOME) shared the machine for the
first 36 minutes and passed.

The release was first started with ``--release --record``, as planned. The
sign-off command refused that in 3 seconds (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your
own``), so the release target runs with ``--release`` alone, and the record
check compares the figures with ``runs/signoff.csv`` of run signoff-full2.

Times
-----

==================================== ========== ==========
step                                 start      time
==================================== ========== ==========
flow, synthesis to GDS               05:17      2 min 49 s
whole sign-off with release bars     05:20      62 min 43 s
own checks and records               06:22      19 min
hand-off views and read-back         06:41      23 min 19 s
==================================== ========== ==========

The final DEF, GDS and netlist have the sha256 of those of commit 06236db
(``7be5caae...``, ``07d4caff...``, ``7bd02954...``), so the release layout
is the one that run signoff-full2 signed off.

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    6 of 6 items passed, 59 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  crossings    4 of 4 items passed, 176 s
   PASS  lvs          7 of 7 items passed, 293 s
   PASS  electrical   13 of 13 items passed, 510 s
   PASS  parasitics   3 of 3 items passed, 514 s
   PASS  slack        39 of 39 items passed, 516 s
   PASS  corners      11 of 11 items passed, 517 s
   PASS  coverage     3 of 3 items passed, 967 s
   PASS  bench        14 of 14 items passed, 1158 s
   PASS  power        4 of 4 items passed, 1360 s
   PASS  routing      6 of 6 items passed, 1593 s
   PASS  ir           2 of 2 items passed, 1666 s
   PASS  exceptions   3 of 3 items passed, 1785 s
   PASS  constrained  19 of 19 items passed, 1785 s
   PASS  clocks       22 of 22 items passed, 1786 s
   PASS  sdc          21 of 21 items passed, 1786 s
   PASS  macros       15 of 15 items passed, 2008 s
   PASS  rtl          7 of 7 items passed, 2174 s
   PASS  gatesim      20 of 20 items passed, 2327 s
   PASS  drc          3 of 3 items passed, 2736 s
   PASS  mutants      2 of 2 items passed, 2858 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 903 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS adair_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   figures: bench_act_latency_cycles=15 bench_act_samples_per_kcycle=1000
   bench_corr_cycles_per_sample=18 synth_cells=83446 die_area_um2=63896
   core_area_um2=61598 cell_area_um2=13449 power_mw=243.85 period_ns=0.67817
   setup_slack_ns=0.033566 hold_slack_ns=0.008966

The notes that the run printed say what it estimated or left out: the
macros' timing is typical only and their power comes from their views and
the specification's estimates; one RC set serves every corner; the drc
deck ran on 130 of the die's 648 windows and left 50,607 markers in 16
rules that the kit's stock blocks break too; the rtl check compared 2,546
of 34,041 points by 20,000 random cycles; the activity comes from a run
without cell delays, so glitch power is left out. The mutants check left
survivors 90 and 97, as before (record "Surviving mutants and the reset
runs").

Own checks
----------

All passed on the release layout:

====================== =====================================================
check                  result
====================== =====================================================
four-state reset       XPROP PASS after 801 cycles
scan shift             8 chains of 1,272 and 1,273 flops, 10,180 in all,
                       9 passed, 0 failed
utilization            60.68% at placement, target 61.0 +/- 2.0
SLVT share             28.74%, limit 35%
M7 reservation         33.51% of the tracks under blockages, none touched,
                       52.51% free
clock report           clk_fs insertion 333.7 ps, clk_h 326.2, clk_q 307.8
                       (SS); worst skew 31.8 ps (clk_h, SS); crossing
                       arrival difference 28.3 ps (SS), 22.6 ps (FF)
crossing report        9,137 inter-clock endpoints, 36,590 rows, each in one
                       of 10 structures; setup +57.3 ps (SS), hold +18.6 ps
                       (FF), largest skew 27.0 ps
power split            every split adds up to 243.854 mW within 0.1%
path report            113 paths written
====================== =====================================================

The crossing summary and the power split equal those committed for run
signoff-full2, and the path report gives the worst paths of the record
"Worst paths of run signoff-full2". ``runs/crossing_report.txt`` was
written again on the release layout by ``make crossing-report
LAYOUT_RUN=release-1.0 LAYOUT_COMMIT=8dfd4bc``, which changed only its head,
and ``make placement-picture`` on the release layout gave
``runs/placement.png`` byte for byte.

Hand-off
--------

``make handoff`` wrote every file of the hand-off document's list to
``build/handoff/``: ``adair_dpd.gds``, ``adair_dpd.lef``, ``adair_dpd.v``,
three SPEF files, six SDC files and six Liberty views (func and shift at
slow, typical and fast), ``crossing_endpoints.tsv`` and ``readback.txt``.
The read-back passed:

.. code-block:: text

   constraints (SDC, netlist and SPEF in a plain session)
   view            warnings     setup ps     hold ps  unannotated
   func_slow              0       33.566      27.766          199
   func_typical           0      136.506      15.690          199
   func_fast              0      177.384       8.966          199
   shift_slow             0     7079.820      27.398          199
   shift_typical          0     7271.605      15.644          199
   shift_fast             0     7375.886       8.966          199

   ...
   pins 158, shapes 193, compared in the DEF, the abstract and the stream
   pin_check: pass
   readback: pass

The worst slack of each hand-off SDC equals the sign-off's at its corner to
the 0.001 ps that both print (``make handoff-compare``: pass, within
0.5 ps). The views' comparison with the flat block, and the file itself,
equal those of run handoff-views; the response ports, ``rst_n`` and the
scan ports in function read better in the views, as the hand-off document
says. The whole run took 6,470 s (1 h 48 min) and ended with exit status 0.

Nothing failed in the run apart from the refused ``--record``, which
nothing in the sign-off needed.
