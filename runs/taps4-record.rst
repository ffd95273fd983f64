Whole sign-off of adair_dpd_taps4
=================================

The derivative's layout of run taps4-clock (commit 76bbf88's flow and
settings, final DEF sha256 ``fbddf49c...``) was judged by the whole
sign-off in a run of its own, which wrote the derivative's rows of
``runs/signoff.csv``::

    signoff run signoff/adair_dpd_taps4.toml -j 4 --record

It took 4,680 s on 4 jobs, beside other runs. The verdict was FAIL, on the
static IR drop and on the netlist runs of the two testbench runs that carry
TAPS = 3 constants.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 55 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  crossings    4 of 4 items passed, 378 s
   PASS  lvs          7 of 7 items passed, 399 s
   PASS  equiv        6 of 6 items passed, 455 s
   PASS  electrical   13 of 13 items passed, 1256 s
   PASS  slack        39 of 39 items passed, 1260 s
   PASS  corners      11 of 11 items passed, 1260 s
   OPEN  coverage     1 of 2 items passed, 1310 s
   OPEN  bench        12 of 14 items passed, 1327 s
   PASS  power        4 of 4 items passed, 1810 s
   PASS  rtl          7 of 7 items passed, 2012 s
   OPEN  mutants      0 of 1 items passed, 2118 s
   FAIL  ir           0 of 2 items passed, 2701 s
           fail drop/VDD: 3.2066 % (at most 3), 22.4 mV at clkbuf_2_1_0__0005_ (193.698, 76.41)
           fail drop/VSS: 4.1631 % (at most 3), 29.1 mV at u_correlator.g_lane[2].u_sum_im.u_write_gate.u_icg (188.055, 108.54)
   PASS  routing      6 of 6 items passed, 3389 s
   FAIL  gatesim      16 of 20 items passed, 4039 s
   PASS  clocks       22 of 22 items passed, 4345 s
   PASS  drc          3 of 3 items passed, 4676 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL adair_dpd_taps4 (not signed off): 23 passed; failed: gatesim, ir; open: bench, coverage, mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock, design, structure, grid, macros, parasitics, constrained, sdc
and exceptions checks passed as well.

Figures
-------

=============================== ================ =====================
figure                          adair_dpd_taps4  adair_dpd (release 1.1)
=============================== ================ =====================
setup slack, SS                 +36.3 ps         +40.0 ps
hold slack, FF                  +8.0 ps          +9.2 ps
power on the workload, TT       171.3 mW         160.2 mW
of which macros                 128.7 mW         122.6 mW
static IR drop, worst rail      4.16%            0.58%
synthesized cells               97,540           82,569
placed cells                    116,571          99,000
die                             369.90 x 184.95  357.48 x 178.74
utilization, final              62.4%            62.2%
wire length                     994,452 um       901,771 um
router and DRC violations       0                0
latency, throughput             15, 1000         15, 1000
clk_h cycles a sample           23               18
=============================== ================ =====================

Power meets the goal of 180 mW with 8.7 mW to spare, and 685.3 mW for four
instances.

Gate-level simulation
---------------------

The four failing gatesim items are the runs config and errors on the
synthesized and final netlists, each from all four starts. Their failure
lines are those of the RTL run (one mismatch in config, 18 in errors, the
testbench's TAPS = 3 constants), so the netlists behave as the RTL does.
They were not on the pending list during this run and are listed in
``tb/pending`` now, beside the bench rows.

IR drop
-------

The drop is local. On both rails the worst nodes lie along one standard
cell row next to the central row of register files, VSS on the row rail at
y = 108.54 um just above the row and VDD on the rail at y = 76.41 um just
below it, over the macros' whole length (x from about 138 to 230 um). The
rest of the block stays under 4.3 mV. The DEF shows the cause: those two
rails have no M2 to M5 via between x = 137.7 and 229.5 um, while the rails
next to them have one at every core M5 strap. Each rail lies 0.06 to 0.07 um
outside the register files' 2 um halo, so the grid generator leaves out its
vias, and the row is fed along M1 and M2 from the ends of the macro row. In
the product the rails nearest to that halo lie 0.16 and 0.24 um outside it,
with vias.

We moved the central row up until both rails cleared the halo by 0.15 um
(90 nm, in a build folder of its own, with the rest of the flow as in
commit 76bbf88). The sign-off's power and IR checks on that layout passed:

.. code-block:: text

   signoff run signoff/adair_dpd_taps4.toml -D layout=<that build>/adair_dpd_taps4 --only power,ir -j 4
   PASS  power        4 of 4 items passed, 635 s
   PASS  ir           2 of 2 items passed, 882 s
   figures: power_mw=171.22 (worst drop 0.614%, 4.30 mV)

The move changes the placement, though, and the clock trees of that layout
missed the clk_fs insertion (386.0 ps against 380) and the clk_h skew
(70.8 ps against 60) at SS, so the change was not kept. On that placement
the routed ECO lifted ten late gates one level up their feed, seven of them
the correlation engine's, and the engine's own registers came out latest
(``u_correlator.q2[7]`` at 443.1 ps against a window that otherwise ended
near 400 ps). We take it that those gates' load on the upper nets slowed
the registers below them, since the ECO times only the lifted gate's macro
pin, but this was not traced further. A second trial on the same
placement, in which the ECO keeps a lift only if the latest register of the
clock moves by at most 2 ps, lifted two gates, and the clk_h registers
then ended at 410.3 ps and the pairs at 61.8 ps (SS). The clk_fs insertion
stayed at 385.6 ps: on that placement the clk_fs registers come out about
40 ps later than on the committed one (376.8 to 385.6 ps against 336.6 to
347.6 ps), which has not been traced. Neither trial's settings are
committed. The IR drop stays
open on the committed layout, and the move waits for the trees to be
closed again on its placement.

Pending rows
------------

The IR drop and the four netlist runs are now rows of ``tb/pending``, each
with its figure and cause (the sign-off reads one list, so no
``signoff/pending`` exists). A run of those checks alone on the same layout
read them as open, so every row covers a failing item:

.. code-block:: text

   signoff run signoff/adair_dpd_taps4.toml --only power,ir,gatesim -j 8
   PASS  power        4 of 4 items passed, 813 s
   OPEN  gatesim      16 of 20 items passed, 980 s
   OPEN  ir           0 of 2 items passed, 1012 s
