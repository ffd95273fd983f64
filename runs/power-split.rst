Power split of run signoff-full2
================================

The whole sign-off of commit 06236db (run signoff-full2) gave 243.9 mW for
the block on the bench's workload run (``test=workload``), in the
functional mode at the typical corner (TT, 0.70 V, 25 C) with the TT
extraction. The workload streams a sample into the actuator every clk_fs
cycle and runs two learning runs (L = 256 and 512) with their swaps, over
83.5 us of simulated time, and its activity covers 100% of the 392,956
pins. The activity comes from a zero-delay simulation, so glitch power is
not counted.

We split that figure with ``make power-split``, which reads the power
folder of the run (its per-instance table and ``report.json``), the macro
estimates of the sign-off limits and the final layout of the same commit
(``build/adair_dpd/6_final.odb``, whose DEF has the sha256 that the run
recorded). The tables below are the output of ``scripts/power_split.py``
at commit 495ddd6, copied in unchanged.

The per-instance table adds up to 132.854 mW. The sign-off then adds the
specification's estimate to each macro (3 mW for a 256x64, 2 mW for a
64x64 two-port and 1.5 mW for a 128x64), 111.0 mW for the 40 macros, which
gives the run's 243.854 mW exactly. Note that the estimate comes on top of
what the kit's SRAM Liberty itself gives for the macros (94.6 mW), so
macro power is counted from both.

How cells are assigned
----------------------

* Clock domain. A register or macro is on the clock that the timer finds
  at its clock pin in the functional mode. A register behind a clock gate
  sees both clk_fs and the divided clock, and it is counted on the divided
  one. A clock tree cell is on the clock at its output. Every cell of
  u_clkgen is counted as clock network: the root mux, its select inverter
  and the two phase registers on clk_fs, and each gate and the rsp_clk
  buffer on the clock it drives. The clk_fs register count (4,793) leaves
  out the two phase registers for that reason. The input buffer of
  scan_clk, which stops at the root mux in the functional mode, is the
  scan_clk row. Everything else is logic.
* Unit. A cell belongs to the unit of its instance name (``u_capture.*``).
  Clock tree cells without a unit prefix are one row of their own. Repair,
  hold, port and scan-enable buffers without a prefix go to the unit that
  holds most of the unit cells in their fan-out, found through other
  unprefixed cells, and otherwise to the unit that drives them. The 16
  cells that reach no unit are eight buffers with no load and the tie
  cells that feed them.
* Category. Clock tree cells as above, registers, macros, and logic for
  the rest. Fill, tap and decap cells draw nothing and are listed apart.

Each split is checked in the script against the sign-off's total. A
difference over 0.1%, an unreadable line, or an instance that is in the
power table but not in the layout (or the reverse) fails it.

Results
-------

By clock domain
~~~~~~~~~~~~~~~

============ ========== ======= ========= ============ ====== ========= ====== ====== ======
domain       tree cells tree mW registers registers mW macros macros mW mW     mW x4  share
============ ========== ======= ========= ============ ====== ========= ====== ====== ======
clk_fs       222        4.43    4793      11.25        0      0.00      15.68  62.72  6.4%
clk_h        208        2.02    3270      3.25         38     200.38    205.65 822.59 84.3%
clk_q        107        0.50    2125      0.96         2      5.24      6.70   26.81  2.7%
scan_clk     1          0.00    0         0.00         0      0.00      0.00   0.00   0.0%
rest (logic)                                                            15.82  63.30  6.5%
total                                                                   243.85 975.42 100.0%
============ ========== ======= ========= ============ ====== ========= ====== ====== ======

By unit
~~~~~~~

===================== ========= ========= ====== ====== ====== ======
unit                  instances registers macros mW     mW x4  share
===================== ========= ========= ====== ====== ====== ======
u_capture             5635      671       32     165.32 661.29 67.8%
u_correlator          18255     1573      6      38.89  155.56 15.9%
u_actuator            40226     3689      0      21.14  84.56  8.7%
clock trees           531       0         0      6.92   27.68  2.8%
u_solver              10593     1290      2      5.94   23.78  2.4%
u_aligner             15471     1337      0      3.44   13.77  1.4%
u_ingress             3262      777       0      1.71   6.85   0.7%
u_control             2732      601       0      0.29   1.14   0.1%
u_coef_bank           1077      221       0      0.10   0.41   0.0%
u_rstgen              138       29        0      0.05   0.19   0.0%
u_clkgen              20        0         0      0.04   0.17   0.0%
no unit reached       16        0         0      0.00   0.00   0.0%
fill, taps and decaps 124624    0         0      0.00   0.00   0.0%
total                 222580    10188     40     243.85 975.42 100.0%
===================== ========= ========= ====== ====== ====== ======

By category
~~~~~~~~~~~

===================== ========= ======== ========= ======= ======== ====== ====== ======
category              instances internal switching leakage estimate mW     mW x4  share
===================== ========= ======== ========= ======= ======== ====== ====== ======
clock tree            538       2.64     4.31      0.00    0.00     6.95   27.81  2.9%
registers             10188     14.28    1.15      0.03    0.00     15.45  61.82  6.3%
logic                 87190     6.80     8.68      0.35    0.00     15.82  63.30  6.5%
macros                40        89.26    0.21      5.16    111.00   205.62 822.49 84.3%
fill, taps and decaps 124624    0.00     0.00      0.00    0.00     0.00   0.00   0.0%
total                 222580    112.97   14.34     5.54    111.00   243.85 975.42 100.0%
===================== ========= ======== ========= ======= ======== ====== ====== ======

Macros by master
~~~~~~~~~~~~~~~~

================= ========= =============== ================ ======= ======
master            instances Liberty mW each estimate mW each mW each mW
================= ========= =============== ================ ======= ======
fakeram7_128x64   2         1.12            1.50             2.62    5.24
fakeram_256x64    32        2.12            3.00             5.12    163.76
fakeregfile_64x64 6         4.10            2.00             6.10    36.62
================= ========= =============== ================ ======= ======

The sign-off's own groups: clock 6.94 mW, sequential 15.46 mW, combinational 15.82 mW, macro 205.62 mW

power split: every split adds up to the sign-off's 243.854 mW within 0.1%

The sign-off's own groups agree with the categories to 0.01 mW. The two
phase registers (0.0075 mW) and the scan_clk input buffer are clock tree
here, while the sign-off counts them as sequential and combinational.

Failure check
-------------

The script was run on a copy of the power folder whose table was cut off.
Cut in the middle of a line, and cut at a line boundary:

.. code-block:: text

   FAIL: build/power/truncated/power/instances.tsv:146260: 1 fields, expected 6
   exit 1

   FAIL: 72581 instances of the layout are not in the power table, first u_actuator._48932_
   exit 1

With the run's total changed to 243.0 mW in a copy of ``report.json``,
every split failed with a difference of 0.351% and exit status 1.

Not covered
-----------

No new power run was made. The figures hold for this workload only: a
radio that learns more often or with longer captures will give the
aligner, correlator and solver a larger share. The macro figures are
estimates twice over, since the kit's SRAM views are typical-only models
of no real memory and the specification's estimate is added to them. The
split has been run on signoff-full2 alone.
