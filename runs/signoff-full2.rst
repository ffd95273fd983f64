Whole sign-off at commit 06236db: SIGNOFF PASS
==============================================

The layout of commit 06236db (the grid of commit 16a720a, the crossing
entries for rst_n, the hold-first repair and the ECO stage) was built from a
clean checkout and judged as ``make signoff`` does:

    make final gds
    signoff run signoff/adair_dpd.toml -j 6 --record
    make -k xprop scan-shift layout-checks

The sign-off command's verdict lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    6 of 6 items passed, 64 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  crossings    4 of 4 items passed, 236 s
   PASS  lvs          7 of 7 items passed, 354 s
   PASS  grid         7 of 7 items passed, 393 s
   PASS  electrical   13 of 13 items passed, 534 s
   PASS  parasitics   3 of 3 items passed, 536 s
   PASS  slack        39 of 39 items passed, 538 s
   PASS  corners      11 of 11 items passed, 538 s
   PASS  coverage     3 of 3 items passed, 834 s
   PASS  rtl          7 of 7 items passed, 1140 s
   PASS  exceptions   3 of 3 items passed, 1152 s
   PASS  constrained  19 of 19 items passed, 1152 s
   PASS  clocks       22 of 22 items passed, 1152 s
   PASS  sdc          21 of 21 items passed, 1152 s
   PASS  bench        14 of 14 items passed, 1159 s
   PASS  routing      6 of 6 items passed, 1297 s
   PASS  power        4 of 4 items passed, 1336 s
   PASS  macros       15 of 15 items passed, 1376 s
   PASS  ir           2 of 2 items passed, 1698 s
   PASS  gatesim      20 of 20 items passed, 1971 s
   PASS  drc          3 of 3 items passed, 2225 s
   PASS  mutants      2 of 2 items passed, 2342 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adair_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv``. Its main figures, with those of run
signoff-full1 before the fixes:

=================================== ================= =================
figure                              full1 (89ffc89)   full2 (06236db)
=================================== ================= =================
setup slack, worst (func, SS)       +1.2 ps           +33.6 ps
hold slack, worst (FF)              +3.1 ps           +9.0 ps
IR drop, VDD                        3.16%             1.20%
crossings                           10 unlisted       pass
placed cells                        98,446            97,916
utilization (final)                 62.2%             62.0%
power (workload)                    243.7 mW          243.9 mW
router violations, DRC              0, 0              0, 0
clock skew at register pins         23 ps             32 ps
=================================== ================= =================

The project's own checks on the same layout all passed: the four-state
reset check (XPROP PASS after 801 cycles), the scan shift through all 8
chains (9 passed, 0 failed), utilization 60.7% at placement, SLVT 28.7%,
M7 blockages over 33.5% of the tracks, and the clock report:

========== ========================== ================= =================
corner     quantity                   worst             limit
========== ========================== ================= =================
SS         clk_fs insertion           333.7 ps          380 ps
SS         clk_h, clk_q insertion     326.2, 307.8 ps   450 ps
SS         skew in a domain           31.8 ps (clk_h)   60 ps
FF         skew in a domain           26.0 ps (clk_h)   60 ps
SS         crossing arrival diff.     28.3 ps           60 ps
FF         crossing arrival diff.     22.6 ps           60 ps
========== ========================== ================= =================

The crossing report is in ``runs/crossing_report.txt``. Left open: the
placed count of 97,916 cells against the planned 85,000 and the 40 macros
of TAPS = 3, both listed in ``signoff/pending``.

Worst paths and placement
-------------------------

The worst path of each clock, clock pair and port interface of this
layout, and what limits each, are in the record "Worst paths of run
signoff-full2". The worst setup path at SS (+33.6 ps) is the actuator's
pair sum in stage 9, from u_actuator.ir_low[0][15] to
u_actuator.pair_im[0][26], with 18 cells and 1% of its delay on wires. The
worst hold path at FF (+9.0 ps) is a scan hop with no logic, from
u_actuator.ir_low[3][21] to the SI pin of u_actuator.pair_im[1][18].

The placement of the final layout, with the standard cells coloured by
unit (``make placement-picture``):

.. image:: placement.png

A cell takes the unit of its instance name, where the name has one (81,673
of the 97,916 cells). The buffers and gates that the flow added without a
unit prefix take the unit most common among the cells on their nets, and
this is repeated through chains of such cells. Nets of more than 64 pins
(resets, scan enable) are left out of that vote. The clock tree buffers
count with clock generation, and the 187 cells that reach no unit are shown
as other.
