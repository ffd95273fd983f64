Release 1.1 run
===============

Commit 444148d was cloned afresh, with ``build/`` an empty folder, and
built and judged by one command:

    make release

which is ``make signoff SIGNOFF_FLAGS=--release``: every stage from
synthesis to GDS, ``make -j 4 handoff`` (the hand-off views and their
read-back, which the sign-off's faults check reads), ``signoff run
signoff/adair_dpd.toml -j 6 --release``, then the project's own checks and
the records that read the sign-off's outputs. A CI run (``bash .ci/run`` on
a clean clone of commit 93270d6 with an empty HOME) shared the machine from
23:28, so the sign-off ran slower than alone.

Times
-----

The whole command ran from 23:00:51 to 00:47:33 (6,402 s) and ended with
exit code 0.

==================================== ========== ===========
step                                 start      time
==================================== ========== ===========
flow, synthesis to GDS               23:00      2 min 29 s
hand-off views and read-back         23:03      6 min 13 s
whole sign-off with release bars     23:09      64 min 42 s
own checks and records               00:14      33 min 18 s
==================================== ========== ===========

Layout
------

The final DEF, GDS and netlist have the sha256 ``9dbf3dd9...``,
``87659776...`` and ``b04480ee...``, those of run signoff-record-1.1, which
wrote ``runs/signoff.csv`` from this layout. The read-back of the six views
equals, port group by port group, that of the same layout before the
release.

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 747 s
   PASS  power        4 of 4 items passed, 1282 s
   PASS  mutants      2 of 2 items passed, 2898 s
           note: survivor 90 (control): rtl/dpd_aligner.sv:97: bit 0 of a constant inverted in 'if (rst_h_q) begin', in the logic of u_aligner.start_q
           note: survivor 97 (control): rtl/dpd_rstgen.sv:100: '~scan_mode' stuck at 1, in the logic of u_actuator.rst_fs
   PASS  clocks       22 of 22 items passed, 3100 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       12 of 12 items passed, 780 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS adair_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was pending. The goals check read ``160.19 (at most 180)`` for the
power. At the release bars only the locked bench counts for mutants, so
mutant 97, which the further bench catches, survives here with mutant 90
(control mutants 18 of 20, bar 14).

Own checks
----------

============================ ====================================================
check                        result
============================ ====================================================
four-state reset             XPROP PASS after 801 cycles
scan shift                   8 chains (1,272 and 1,273 flops), 9 passed, 0 failed
utilization                  60.57% placed, target 61.0% within 2 points
SLVT share                   32.28% of 99,000 cells, limit 35%
M7 reservation               33.51% of tracks under blockages, none touched
floorplan on the final DEF   46 macro gates, none in a channel or halo, farthest
                             6.06 um from its macro
clock report                 every target met at SS and FF, both modes
crossing report              every crossing classified, every slack >= 0
power split                  every split within 0.1% of the sign-off's 160.191 mW
============================ ====================================================

The power split here is that of commit 444148d, whose gate table counts
each two-port macro twice in its total row (17.48 against 11.64 mW); every
other figure equals the split in run record "Power split of run
signoff-record-1.1", made after the fix.

Hand-off
--------

``make -j 4 handoff`` built the LEF abstract, the GDS, the netlist, the
three SPEF files, the six SDC files, the six Liberty views and the
multicycle file, and the read-back passed (``readback:
build/handoff/readback.txt, pass``). Each hand-off SDC gave sign-off's worst
slacks, and the worst port of each group read between 40.7 ps worse
(``rsp_data`` setup, shift, SS) and 3.9 ps better (``scan_in`` hold, shift,
SS) than flat, under every bar.

Not run or not met
------------------

Nothing failed. The whole run was not repeated. The worst-path record
(``make path-report``) lists no group for the clock gates' enable paths:
the sign-off's slack check, which passed, judges the clock-gating checks of
both modes at every corner, but their worst paths are not written out in
the record. In shift, the record lists each macro gate's clock with no
register path, since only a macro stands behind it. The further bench's
monitors act in RTL simulation; the gate-level runs of the sign-off use
the locked bench alone.
