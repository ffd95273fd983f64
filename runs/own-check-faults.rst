Planted faults in the project's own checks
==========================================

The project's own checks cover what the sign-off command does not measure:
the floorplan and scan targets of the placed layout, utilization, the SLVT
share, the M7 reservation, the clock report, the scan shift and the
four-state reset check. Each of them now has at least one ``[[fault]]``
entry in the sign-off configuration, so we know it fails on a layout or RTL
it must reject. The crossing report got its entry when it was rewritten
(below).

The sign-off's faults check copies the project and its build, plants the
fault and runs the check's own command in the copy. It also runs the same
command on a clean copy. An entry passes only if the clean run passes and
the damaged one exits non-zero and prints the expected message. A fault is
either a patch (the reset fault) or a script under ``tests/faults`` that
edits a copied DEF or netlist. Each script exits 1 if the text it edits is
not found, so a fault that misses its target is reported rather than
silently planted as nothing. The commands call the check scripts directly,
because ``make check_floorplan`` and ``make scan-shift`` depend on the
placement stage, and a stage started in a copy would rebuild the flow.

Run
---

The run used the signed-off layout of commit 06236db (run signoff-full2)
and the fault entries of commit 01198a8:

    signoff run signoff/adair_dpd.toml -j 1 --only faults --out build/signoff/faults

All nine faults ran with one job, so that the clock report's timing session
and the scan test's Verilator build, each on four threads, did not overlap.
``make faults`` runs the same check with four jobs. The verdict line:

.. code-block:: text

   PASS  faults       9 of 9 items passed, 618 s

The same nine had passed at commit ec82f02 (649 s), before a change of the
clock fault script that left its output unchanged. The seven faults other
than the clock and scan ones had also passed in a run with four jobs
(``PASS  faults  7 of 7 items passed, 30 s``). A release run takes no
``--only``, so no fault is kept for releases alone.

Results
-------

Every clean run passed (the reset check with ``XPROP PASS after 801
cycles``, the scan test with ``9 passed, 0 failed``, the others with their
targets met), and every damaged run failed with the planted reason. The message column gives the first line of the check's failure
that the entry's ``says`` matches.

=============== ==================================== ============================================== ====
check           fault planted                        message printed                                exit
=============== ==================================== ============================================== ====
floorplan       ``floorplan_macro_moved``: north     north_banks macros (16) are not flush with the 1
                bank macro g_xbank[5] moved 2.16 um  north edge of the core
                south
floorplan       ``floorplan_macro_turned``:          ``u_capture.g_xbank\[5\].u_bank.u_macro is S,  1
                g_xbank[5] turned from FN to S       wanted FN``
floorplan       ``floorplan_pin_side``: dac_valid    port dac_valid is at (0.04 64.48), not on the  1
                moved from the east to the west edge right edge
utilization     ``utilization_upsized``: all 16,594  utilization 65.40% is outside 61.0 +/- 2.0     1
                INVx1 cells of the placed layout
                upsized to INVx13
SLVT share      ``vt_slvt_swap``: every second LVT   SLVT share 64.37% is over 35.0%                1
                cell (34,886) swapped to SLVT
M7 reservation  ``m7_reserved_wire``: a 60 um M7     1 tracks under the routing blockages carry a   1
                wire on track x = 9.616 um, under    wire or via
                the westmost blockage
clock report    ``clock_late_pin``: 16 BUFx2 cells   clk_fs insertion 611.9 ps is over 380.0 ps,    1
                between the clk_fs leaf net and the  and clk_fs skew 291.6 ps is over 60.0 ps
                clock pin of
                u_actuator.m4_digits[16]
scan shift      ``scan_chain_cut``: the SI pin of    ``chain error: chain 0 starts at               1
                u_actuator.m4_digits[16] taken from  AND2x2_ASAP7_75t_L \u_actuator._61161_ pin
                its own D net                        Y``, then 7 passed, 2 failed
reset check     ``xprop_unreset`` (patch):           XPROP FAIL cycle 784: rsp_valid is unknown     2
                word_pointer of the response FIFO
                left out of the clk_q reset
=============== ==================================== ============================================== ====

The moved macro also shows as five tap cells in its keep-out, and the cut
chain leaves 42 scan flops on no chain. In the simulation, chain 0 had
1,402 wrong bits of 2,717. The reset check fails through make, which
exits 2.

Each fault was first run by hand on copies of the DEF and netlist, with the
same messages. The clean clock report at func and SS took 3 min 28 s and
2.5 GB, and the damaged scan test 1 min 39 s and 2.3 GB.

Crossing report and the release run
-----------------------------------

The crossing report, rewritten to list every inter-clock endpoint by
crossing structure, has the entry ``unclassified_crossing``. Its patch
(``tests/faults/unclassified_crossing.patch``) drops the saturation count
from the structure list, and the report then printed 128 lines of
``FAIL: unclassified crossing`` and exited 1, while the clean copy passed.

Every entry ran again in the whole release sign-off of commit 8dfd4bc (run
release-1.0), in a build folder of about 4 GB, where each entry's ``needs``
names the built file that its check reads:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 903 s

The derivative
--------------

The derivative's sign-off configuration (``signoff/adair_dpd_taps4.toml``)
plants the same faults in the derivative's layout and checks them with its
settings. At commit cce3264 it held the eight that name no coordinate of the
product's layout (run taps4-faults, faults 8 of 8, 1,170 s; the release 1.2
sign-off, run release-1.2, again 8 of 8). Commit eadca24 added the other
four: ``tests/faults/taps4_floorplan_macro_moved.py``,
``taps4_floorplan_macro_turned.py`` and ``taps4_floorplan_gate_in_channel.py``
move north bank 5 of the derivative (x 127.290 um) 2.16 um off the north
edge, turn it from FN to S, and put its clock gate in the 5 um channel to
bank 6, and ``view_derate_dropped`` reads the derivative's views under
their own names. Before they were listed, each was tried by hand on a copy
of the release 1.2 layout: the floorplan check passed on the clean copies
and failed on the faulty ones with "not flush with the north edge", "is S,
wanted FN" and "lies in a channel or halo", and the view check passed on a
clean copy of the derivative's hand-off folder and failed on the faulty
view with "func_slow: dac_valid setup reads 27.2 ps better in the view than
flat". The faults check alone on the release 1.2 layout (run
taps4-faults-2, ``signoff run signoff/adair_dpd_taps4.toml -j 4 --only
faults`` in a checkout of commit 185a8f5 with the configuration and scripts
of commit eadca24)::

   PASS  faults       12 of 12 items passed, 1385 s

Changes to the checks
---------------------

No check missed its fault, so none was changed to catch one. The clock
report gained ``--case MODE:CORNER``, which runs only the named sessions.
The fault uses ``--case func:slow``, one session instead of four.

Not checked
-----------

The clock report's fault is judged at func and SS only, so the shift mode,
the FF corner and the crossing arrival limit are not exercised by a fault.
The floorplan check's scan-chain trace and the M7 check's reading of a LEF
abstract have no fault of their own, and there is no LEF abstract in the
flow folder for the latter to read. The crossing report's fault drops one structure
from its list, so it does not exercise a missing corner or an unparsed row.
