Release 1.0.1 run
=================

Commit 592dacd was cloned afresh, with ``build/`` an empty folder, and
built and judged by one command:

    make release

which is ``make signoff SIGNOFF_FLAGS=--release``: every stage from
synthesis to GDS, ``make -j 4 handoff`` (the hand-off views and their
read-back, which the sign-off's faults check reads), ``signoff run
signoff/adair_dpd.toml -j 6 --release``, then the project's own checks and
the records that read the sign-off's outputs. A CI run (``bash .ci/run`` on
a clean clone with an empty HOME) of commit cae5d0e shared the machine for
the release's first 19 minutes and passed in 2,033 s. ``make -n ci`` lists
the same commands at cae5d0e and 592dacd, which differ only in the
hand-off scripts and the tool notes.

Times
-----

The whole command took 5,105 s and ended with exit code 0.

==================================== ========== ==========
step                                 start      time
==================================== ========== ==========
flow, synthesis to GDS               15:13      2 min 49 s
hand-off views and read-back         15:16      7 min 7 s
whole sign-off with release bars     15:23      58 min 18 s
own checks and records               16:21      16 min 51 s
==================================== ========== ==========

Layout
------

The final DEF, GDS and netlist have the sha256 of release 1.0
(``7be5caae...``, ``07d4caff...``, ``7bd02954...``), so the layout of
the release is the one that runs signoff-full2 and release-1.0 signed off.
The six Liberty views and the read-back equal, byte for byte, those that
``make handoff`` wrote from the layout of release 1.0 before the release.

Sign-off
--------

.. code-block:: text

   PASS  faults       11 of 11 items passed, 814 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS adair_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was pending. The faults check caught all eleven planted faults,
the new ``view_derate_dropped`` among them:

.. code-block:: text

   divided 1 late arcs of dac_valid by 1.05 in build/handoff/adair_dpd_func_slow.lib
   FAIL: func_slow: dac_valid setup reads 25.4 ps better in the view than flat (134.8 against 109.5), over the bar of 6.8 ps

Its clean run read ``readback: ... pass``. Every figure of the sign-off
equals that of release 1.0: setup +33.566 ps (func, SS), hold +8.966 ps
(FF), IR drop 1.20%, power 243.9 mW, 97,916 placed cells.

Timing views
------------

The views of release 1.0 were written by the layout tool's model writer
from the hand-off SDC. A block of six cells, written with and without the
constraints' ``set_timing_derate`` lines, changed only in its setup, hold
and pulse-width groups; its clock-to-output arcs and clock-tree arcs stayed
the same, and ``set_clock_uncertainty`` changed nothing at all. At SS the
view's clock-to-output of ``rsp_valid`` was 717.4 ps, the flat path 748.5
ps from the clock pin with its 5% late derate and 712.8 ps without it. The
data outputs had seemed to agree only because the read-back counted their
budgets from the middle of the reference pin's early and late arrivals,
24 ps earlier than the flat check's late arrival.

``scan_in[7]`` had a second cause. Its chain starts on a clk_q register,
whose setup uncertainty is 81.4 ps in the block, and the view relates it to
clk_fs, whose 20.4 ps the top applies. With the output derates fixed it
still read 42.5 ps better than flat at SS. The writer ignores ``set_false_path
-to`` a clock and ``set_disable_timing`` on the other registers (the setup
arcs did not change), but it keeps constants, so the captures of one clock
are written with the other trees stopped by ``set_case_analysis 0`` at the
root net.

A first attempt wrote the setup and hold arcs from derated copies of the
libraries, with the clock network on renamed cells (commit 1893431). The
views then read 9 to 24 ps worse than flat at every input, because the
writer had derated those arcs already. The release keeps the writer's
setup and hold arcs and scales only the delay arcs (commit 592dacd).

The difference between the view's worst slack and the flat block's for
each port group, lowest and highest over all six views and both checks (ps,
positive where the view reads better). Port by port, the largest gain in
release 1.0.1 is 6.2 ps, at the hold check of ``fb_data[2]`` in shift at
the slow corner, and the largest loss 41.0 ps, at ``rsp_data[0]``:

============ ================== ==================
ports        release-1.0        release-1.0.1
============ ================== ==================
dac_data     -1.9 to -0.5       -0.6 to +1.5
dac_valid    +0.3 to +2.1       -1.1 to +1.3
fb_data      -3.2 to +2.2       -3.2 to +2.2
fb_valid     -3.0 to +6.0       -3.0 to +6.0
rsp_data     +14.4 to +42.7     -32.3 to -15.9
rsp_ready    -8.8 to +59.8      -32.0 to -14.0
rsp_valid    +16.8 to +28.9     -31.9 to -14.2
rst_n        +167.4 to +285.6   not timed
scan_en      +2.1 to +40.2      -1.4 to +2.2
scan_in      +0.4 to +30.8      -1.0 to +2.4
scan_out     -0.2 to +6.2       -0.7 to +1.4
smp_data     -0.4 to +1.3       -0.4 to +1.3
smp_tag      -0.3 to +1.6       -0.3 to +1.6
smp_valid    -0.3 to +1.6       -0.3 to +1.6
============ ================== ==================

The bar is 6.8 ps at clk_fs, 27.1 ps at rsp_clk and 100 ps at scan_clk.
The hand-off document gives every group at every corner.

The read-back ended ``readback: build/handoff/readback.txt, pass``: all six
hand-off SDC files read without a warning and gave the worst slacks of
sign-off (33.566, 136.506 and 177.384 ps setup, 27.766, 15.690 and 8.966 ps
hold in func), all 158 pins agreed, and no port read better in a view than
flat by more than its bar.

Own checks
----------

The four-state reset check, the scan shift through all eight chains (9
passed, 0 failed), utilization (60.68%), SLVT share (28.74%), M7
reservation, clock report and crossing report all met their targets, and
their reports equal those of run release-1.0 but for the commit named in
the crossing report's header. The power split added up to the sign-off's
243.854 mW within 0.1%.

Not checked
-----------

- The views' pulse-width and minimum-period arcs, and the clock insertion
  arcs other than through the port slacks.
- Why the hold checks of ``fb_data[2]`` and ``fb_valid`` read up to 6.2 ps
  better in the views. Release 1.0 showed the same.
