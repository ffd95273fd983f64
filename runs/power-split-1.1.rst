Power split of run signoff-record-1.1
=====================================

Run signoff-record-1.1 (the whole sign-off with ``--record`` on the layout
of commit e06b27a, which release 1.1 builds byte for byte) gave 160.2 mW for
one instance on the bench's workload run at TT, 640.8 mW for four, against
243.9 mW in release 1.0. The goal is 180 mW. The split is the output of
``make power-split`` at commit 444148d on that run's power folder and the
same layout, copied in below. Its gate table's total row counted each
two-port macro twice there, and the script was mended after (the rows are
unchanged); the total below is the mended one. It adds up to the sign-off's
160.191 mW within 0.1% in every split.

Almost the whole saving is the macros' Liberty power, 94.6 mW in release 1.0
and 11.6 mW now, because a macro no longer sees a clock edge without an
access. Of the 11.6 mW, 5.2 mW is the leakage of the 40 macros, which no
gate touches. The 111.0 mW of estimates that the sign-off adds to the
macros do not depend on activity, and are now 69% of the block.

By clock domain
~~~~~~~~~~~~~~~

============ ========== ======= ========= ============ ====== ========= ====== ====== ======
domain       tree cells tree mW registers registers mW macros macros mW mW     mW x4  share
============ ========== ======= ========= ============ ====== ========= ====== ====== ======
clk_fs       261        4.18    4793      11.20        0      0.00      15.38  61.53  9.6%
clk_h        182        1.62    3270      3.25         38     119.31    124.18 496.71 77.5%
clk_q        96         0.47    2125      0.96         2      3.32      4.76   19.02  3.0%
scan_clk     1          0.00    0         0.00         0      0.00      0.00   0.00   0.0%
rest (logic)                                                            15.88  63.50  9.9%
total                                                                   160.19 640.77 100.0%
============ ========== ======= ========= ============ ====== ========= ====== ====== ======

By unit
~~~~~~~

===================== ========= ========= ====== ====== ====== ======
unit                  instances registers macros mW     mW x4  share
===================== ========= ========= ====== ====== ====== ======
u_capture             5787      671       32     103.05 412.20 64.3%
u_actuator            41155     3689      0      21.09  84.34  13.2%
u_correlator          18460     1573      6      20.20  80.79  12.6%
clock trees           487       0         0      6.18   24.71  3.9%
u_solver              10155     1290      2      4.01   16.06  2.5%
u_aligner             15498     1337      0      3.43   13.72  2.1%
u_ingress             3300      777       0      1.75   7.01   1.1%
u_control             2927      601       0      0.29   1.15   0.2%
u_coef_bank           1095      221       0      0.10   0.42   0.1%
u_rstgen              137       29        0      0.05   0.19   0.0%
u_clkgen              23        0         0      0.05   0.18   0.0%
no unit reached       16        0         0      0.00   0.00   0.0%
fill, taps and decaps 123668    0         0      0.00   0.00   0.0%
total                 222708    10188     40     160.19 640.77 100.0%
===================== ========= ========= ====== ====== ====== ======

By category
~~~~~~~~~~~

===================== ========= ======== ========= ======= ======== ====== ====== ======
category              instances internal switching leakage estimate mW     mW x4  share
===================== ========= ======== ========= ======= ======== ====== ====== ======
clock tree            540       2.40     3.87      0.00    0.00     6.27   25.08  3.9%
registers             10188     14.28    1.10      0.03    0.00     15.41  61.63  9.6%
logic                 88272     7.03     8.47      0.38    0.00     15.88  63.50  9.9%
macros                40        6.32     0.16      5.16    111.00   122.64 490.55 76.6%
fill, taps and decaps 123668    0.00     0.00      0.00    0.00     0.00   0.00   0.0%
total                 222708    30.04    13.59     5.56    111.00   160.19 640.77 100.0%
===================== ========= ======== ========= ======= ======== ====== ====== ======

Macros by master
~~~~~~~~~~~~~~~~

================= ========= =============== ================ ======= ======
master            instances Liberty mW each estimate mW each mW each mW
================= ========= =============== ================ ======= ======
fakeram7_128x64   2         0.16            1.50             1.66    3.32
fakeram_256x64    32        0.17            3.00             3.17    101.47
fakeregfile_64x64 6         0.97            2.00             2.97    17.85
================= ========= =============== ================ ======= ======

Clock gates
~~~~~~~~~~~

Each gate's share of its parent's rising edges on the workload, from the
activity of the power run (edges in millions a second, macro power at its
Liberty figure):

.. code-block:: text

   gate                                 parent CLK edges GCLK edges passed gate mW  macro mW
   u_clkgen.u_gate_h.u_icg (clk_h)      clk_fs 1474.92   737.30     50.0%  0.0035
   u_clkgen.u_gate_q.u_icg (clk_q)      clk_fs 1474.92   368.65     25.0%  0.0024
   u_capture.g_xbank[0]                 clk_h  737.30    223.57     30.3%  0.0043  0.78
   u_capture.g_xbank[1] to [14]         clk_h  737.30    0.00       0.0%   0.0004 to 0.0005 each, 0.13 each
   u_capture.g_xbank[15]                clk_h  737.30    0.65       0.1%   0.0005  0.13
   u_capture.g_ybank[0]                 clk_h  737.30    233.81     31.7%  0.0041  0.82
   u_capture.g_ybank[1]                 clk_h  737.30    0.02       0.0%   0.0005  0.13
   u_capture.g_ybank[2] to [15]         clk_h  737.30    0.00       0.0%   0.0004 to 0.0006 each, 0.13 each
   u_correlator, 6 read gates           clk_h  737.30    156.00     21.2%  0.0027 to 0.0028 each
   u_correlator, 6 write gates          clk_h  737.30    155.14     21.0%  0.0027 to 0.0028 each
                                                                           (0.97 to 0.98 a macro)
   u_solver.u_factor_re                 clk_q  368.65    11.99      3.3%   0.0004  0.16
   u_solver.u_factor_im                 clk_q  368.65    11.78      3.2%   0.0004  0.16
   total of the 48 gates, and of the 40 macros                             0.0622  11.64

The workload's captures (L = 256 and 512) fill one bank of each stream.
The few edges of g_xbank[15] and g_ybank[1] are accesses outside the
captured words, which we did not trace further. An idle
bank draws 0.13 mW, all of it leakage.

Against release 1.0
~~~~~~~~~~~~~~~~~~~

======== ================= ====== ======== ======
split    row               1.0    this run change
======== ================= ====== ======== ======
category clock tree        6.95   6.27     -0.68
category registers         15.45  15.41    -0.04
category logic             15.82  15.88    +0.06
category macros            205.62 122.64   -82.98
domain   clk_fs            15.68  15.38    -0.30
domain   clk_h             205.65 124.18   -81.47
domain   clk_q             6.70   4.76     -1.94
domain   scan_clk          0.00   0.00     +0.00
domain   rest (logic)      15.82  15.88    +0.06
master   fakeram7_128x64   5.24   3.32     -1.92
master   fakeram_256x64    163.76 101.47   -62.29
master   fakeregfile_64x64 36.62  17.85    -18.77
total                      243.85 160.19   -83.66
======== ================= ====== ======== ======

What is left
~~~~~~~~~~~~

======================= ====== ========
part                    1.0    this run
======================= ====== ========
macro estimates (fixed) 111.00 111.00
macro Liberty power     94.62  11.64
registers               15.45  15.41
clock tree              6.95   6.27
logic                   15.82  15.88
total                   243.85 160.19
goal                    180.00 180.00
margin to the goal      -63.85 19.81
======================= ====== ========

Of the 160.2 mW, 111.0 mW are the fixed estimates and 11.6 mW the macros'
own Liberty power. The remaining 37.6 mW are the standard cells: registers
15.4 mW (the actuator's 3,689 registers on clk_fs take 9.0 mW of it), logic
15.9 mW, most of it the actuator's multipliers, and the clock trees 6.3 mW.

Unit gates, left out
~~~~~~~~~~~~~~~~~~~~

The plan allowed a gate on the registers of the aligner, the correlation
engine and the solver where the split shows that it pays. Their registers
draw 1.42, 1.50 and 0.58 mW (3.50 mW, from the power run's table, clock and
data power together), and their share of the clk_h and clk_q trees about
1.8 mW more. The units are busy for about a fifth of the workload, so gates
could save at most about 4 mW, 2.5% of the block, while the block is 19.8 mW
under its goal. A unit gate would put 1,337 to 1,573 clock pins behind one
cell, whose branch the tree builder balances only coarsely against the free
clk_h branches, where the macro pins already leave 1.9 ps of the 60 ps skew
limit, and it brings the reset and idle hazards G1 and G2 of the design
review. We left all three out.

Not covered
~~~~~~~~~~~

The figures hold for this workload only. The macro figures are estimates
twice over, as in release 1.0. Glitch power is not counted.
